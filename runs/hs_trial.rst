Speed grade trial to placement
==============================

Run ``hs-trial`` is the grade's RTL of commit ``fc67443`` (two-cycle SRAM
reads, fetch requests at most every other cycle, the CRC-32 from registered
link words, ``ID`` 0x2420), synthesized and placed by ``make hs-place`` at
eight threads with the grade's constraints, the SRAM read under its
multicycle path of 2. Scan flip-flops, inferred gates, 5% derates and 250 ps
of uncertainty are in, with ideal clocks, as for the baseline
(``runs/hs_baseline.rst``).

=============================  ====================  ====================
Figure                         Baseline (B tree)     Trial (grade's RTL)
=============================  ====================  ====================
Cells after synthesis          44,128                44,245
Registers                      12,712                12,734
Die                            3057.9 x 1222.0 um    3059.4 x 1222.0 um
Starting utilization           46.30%                46.32%
Setup WNS, func slow           -0.923 ns             +0.561 ns
Setup TNS                      -211.865 ns           0.000 ns
Failing endpoints              267                   0
Shift mode WNS                 not judged            +5.629 ns
Layout check                   0 faults              0 faults
=============================  ====================  ====================

The goal for this stage is a worst slack no worse than -0.333 ns, 5% of the
period, and the trial meets it with 0.561 ns to spare. The 22 new flip-flops
are the reader's ``capture_due`` (one per lane) and the framer's
``crc_word``, ``crc_load`` and ``crc_first``. The nearest endpoints
(``make hs-path-groups PATH_SLACK_MAX=1.0``)::

    u_framer.state -> u_framer.u_link.link_data                      2  0.561
    g_lane[*].u_lane.u_fifo.read_ptr -> g_lane[*].u_lane.u_fifo.read_entry  2  0.671
    u_framer.state -> u_framer.crc_word                              1  0.720
    adc_valid -> g_lane[*].u_lane.u_capture.samples                 67  0.761
    adc_valid -> g_lane[*].u_lane.u_capture.step                     4  0.774
    u_framer.state -> u_framer.u_link.skid_data                      1  0.866
    u_framer.crc_first -> u_framer.u_link.link_data                  1  0.917

Every SRAM capture and every CRC endpoint has left the list. The path from
the CRC register through the update into the link word (``crc_first`` to
``link_data``) has 0.917 ns, so the last word's update can go straight to
the link.

The plan estimated about 47,000 cells for the grade, the derivative's 44,150
plus new stages and upsizing. Synthesis gave 44,245, since the baseline
asked for no stage beyond the two changes, and the estimate is corrected to
that figure.
