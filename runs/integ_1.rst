Integ 1: clock at both corners, abstract and spares for integration
===================================================================

The base and B layouts were rebuilt from commit ``1e8eda1`` in a build
folder of their own, with ``make final`` and then ``make eco-b-source``,
``eco-b-synth``, ``eco-b-layout``. Both ended with exit code 0, and the
layout check of the base passed with 0 faults. This run measured on those
layouts what the integration notes need and the sign-off runs do not
report. The sign-off command was not run on these layouts.

Clock
-----

``make check-clock`` now runs the clock script at the slow and the fast
corner, each in a session of its own libraries. At the slow corner every
figure equals that of final 11 and final 12:

::

    clock: core_clk at the slow corner, extracted, late arrivals with derates
    clock: insertion              2.047 ns, limit 2.7 ns: pass
    clock: skew                   0.238 ns, limit 0.6 ns: pass
    clock: port registers core_clk 588, 1.887 to 2.018 ns, mean 1.977 ns, farthest 0.090 ns from it
    clock: core_clk at the fast corner, extracted, late arrivals with derates
    clock: insertion              0.883 ns, limit 2.7 ns at the slow corner: not judged here
    clock: skew                   0.099 ns, limit 0.6 ns at the slow corner: not judged here
    clock: port registers core_clk 588, 0.813 to 0.876 ns, mean 0.859 ns, farthest 0.046 ns from it

==================================  ===========  ===========
``core_clk``                        Slow         Fast
==================================  ===========  ===========
Insertion, latest of 13,303 sinks   2.047 ns     0.883 ns
Skew                                0.238 ns     0.099 ns
Mean arrival                        1.978 ns     0.859 ns
Port registers, mean                1.977 ns     0.859 ns
``reg_clk`` port registers, mean    0.278 ns     0.132 ns
==================================  ===========  ===========

On the placed database, before the clock tree, the script reported
insertion 63.104 ns and skew 57.571 ns at the slow corner, FAIL, and ``make
check-clock`` printed the fast corner and then exited 2. Slow libraries
given for the fast corner stopped it with ``is not a fast corner library``.

Abstract and layers
-------------------

An abstract LEF written from each final database with
``write_abstract_lef -bloat_occupied_layers`` obstructs the whole outline
on Metal1 to TopMetal1. It has 41 VDD and 41 VSS TopMetal1 straps, 2.2 um
wide, VDD first at 58.98 um and every 75.04 um, VSS 37.52 um east of each.
The B abstract is identical to the base one.

``scripts/layer_compare.py`` with ``--first-metal TopMetal2`` compared all
162 layers of the kit's table through TopMetal1 between the B and the base
GDS, in 234 s:

::

    Via1.drawing              19/0      2477863    2477946      155
    Metal2.drawing            10/0      3743655    3744170      794
    Metal5.drawing            67/0        57596      57880       95
    TopMetal1.drawing        126/0        11198      11198        0
    compare: FAIL on 8 layers: Via1.drawing, Metal2.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing

Metal1 holds 83 more shapes in B, all of them covered by base shapes, so
its merged geometry is equal. The failure is expected here, since the
comparison ran past Contact to find the changed layers.

The layout check listed the chains as 1,660 flip-flops in chain 0, 1,661 in
each of chains 1 to 7 and 45 in chain 8, on ``reg_clk``.

Spares
------

``make spare-count`` compared the two final DEF files:

::

    spares: the 88 changed spares are those that .../eco/b/layout/spares.rpt lists
    spares: all                     312      305      621      306      292      299      291      294       88
    spares: 3120 spare cells in 312 groups, 624 of them ties, 88 used by the revision, 2408 free

Given the base DEF as the B DEF, the script found none of the 88 listed
spares changed and exited 1. With the placed DEF as the base it found 621
spare flip-flops changed, since their clock nets were those before the
tree, and exited 1 on the disagreement with the report.

Not covered
-----------

These layouts were not signed off, and no file of them was compared with
the files of final 12. That they repeat final 12 rests on the clock figures
and the layout check, which are equal.
