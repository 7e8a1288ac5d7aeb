Lane count from trial synthesis
===============================

Both lane counts were synthesized once from the same RTL with the project's
synthesis script, at the slow corner with the technology LEF, the lane count
given as a top parameter (5 in a trial folder below ``build/``, never
committed). The counts are from the synthesis reports; the tool's own lines
are in ``tools/logs/lane_trial.txt``.

=========  ======  =========  ==================  ======================
N_LANES    Cells   Registers  Cell area (um2)     SRAM area (um2)
=========  ======  =========  ==================  ======================
4          52,740  12,421     965,899             1,205,201 (8 macros)
5          60,943  14,429     1,120,034           1,506,501 (10 macros)
=========  ======  =========  ==================  ======================

The rule takes five lanes only if their count is nearer 30,000 and their
floorplan reaches global route without overflow. Four lanes are 22,740
cells from 30,000 and five are 30,943, so the first condition fails and the
block stays at four lanes. The five-lane floorplan and global route were not
run, since they could not change the outcome.

Both counts are far above the planned 30,000. The registers alone are about
12,400 at four lanes, and the per-channel state held in flip-flops and read
by slot takes about 13,000 AND-OR cells (``sg13g2_a22oi_1``) for its
multiplexers. The count is an estimate of the plan and the design is
neither padded nor cut for it. The outline follows the real cell area, so
the core is 3.76 mm2 and not the 2.40 mm2 that the plan derived from
0.55 mm2 of cells.
