Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each finding below has its failing case, its
severity, the fix now in the specification, and the test or run that shows
the fix. Findings 1 to 10 are serious. Findings 16 to 19 come from a second
pass over the plan, made once the RTL existed, and each was tried on the
design as it then stood. Findings 20 to 24 come from a review of the
enlarged outline (a 3109.0 x 1232.3 um core in place of about 2.45 x 0.98
mm), worked from the requirements and the specification alone with hand
figures and a timing model of buffer chains, and checked against the routed
layout of final 11. A test or run marked *open* has not passed yet and
stands in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A frame cut at the buffer write pointer ends inside a codeword, leaves
       an end marker short, and sends bunches that opened just before the
       heartbeat a frame late with the wrong time base.
     - serious
     - The heartbeat tag travels with the samples. The lane closes open
       bunches, writes a heartbeat marker, pads the word and pushes a segment
       descriptor, so a segment holds exactly one heartbeat period in whole
       bunches.
     - bench runs ``smoke`` and ``heartbeats`` (every segment decoded alone,
       heartbeats in every sample phase with bunches open across them)
   * - 2
     - With 512 unread words as full, open bunches have no room for their
       flagged end markers, and dropped codewords shift the stream under a
       good CRC.
     - serious
     - High-water mark at 480 words leaves room for the FIFO, the partial
       word, one end marker per channel and the heartbeat markers.
       Truncation starts at a period boundary, opens no bunch until the
       low-water mark, and the running sum moves only on sent differences.
     - bench run ``saturation`` (every truncated bunch decodes and carries its
       flag), RTL assertion on buffer occupancy
   * - 3
     - Three lanes (11 channels) make 14.7 codewords a period in shortest
       bunches against 12 packer cycles, so samples are lost far below the
       link rate.
     - serious
     - Codeword budget ``N_CH x 8/6 <= 12`` excludes three lanes, and the
       FIFO depth follows from the worst burst.
     - bench run ``edges`` (every channel in shortest bunches back to back),
       RTL assertion on FIFO overflow
   * - 4
     - Ten SRAMs in five slices need 2698 um of width, more than the 2599 um
       of a five-lane core at 46% and 2.5:1.
     - serious
     - Five lanes only if their count is nearer 30,000 and their floorplan
       reaches global route without overflow.
     - trial synthesis at four and five lanes (runs, lane count record)
   * - 5
     - With frames sent after the period closes, an 89 us heartbeat period
       limits the saturated link to about 1474 Mb/s.
     - serious
     - The longest supported heartbeat spacing is 4096 cycles (34.1 us),
       half the time to send every buffer full.
     - bench run ``saturation`` prints ``link_mbps``
   * - 6
     - A heartbeat during a frame overwrites a single snapshot, so later
       lanes send more words than the header states.
     - serious
     - Per-lane descriptor FIFOs. Heartbeats closer than 768 cycles, or with
       three closed periods waiting, are merged into one frame with a flag.
     - bench run ``heartbeats``
   * - 7
     - Gating a lane's slice stops the registered read-out bus of the lanes
       west of it, and a re-enabled lane codes against stale state.
     - serious
     - An always-enabled branch in every lane for the read side, the crossing
       registers and the register bank. Enable changes apply at a heartbeat
       after the lane is flushed, and bunch state is cleared on enable.
     - bench run ``lane_enable``
   * - 8
     - Counting three samples below threshold while the coder works two
       periods behind closes a bunch after one post-sample.
     - serious
     - Sample ``u`` is in a bunch when any sample from ``u - 3`` to
       ``u + 2`` is above threshold, evaluated on flags delayed with the
       samples.
     - reference model self-test and bench run ``edges`` (crossings of 1 to 3
       samples, re-crossing in the tail)
   * - 9
     - The raw ``reg_req`` pin performs a write while the port is in reset,
       and a core reset after the first acknowledge stage still yields an
       acknowledge.
     - serious
     - Request, address and data are captured in ``reg_clk`` flip-flops that
       the port's reset clears. ``core_rst_n`` synchronized into ``reg_clk``
       clears the acknowledge synchronizer and the pending access.
     - bench runs ``core_reset`` and ``reg_reset``, each with an access in
       the first cycle after the reset ends
   * - 10
     - Lane flip-flops pass one clock gate and the framer's none, so
       registers spread 0.7 ns against the 0.6 ns limit.
     - serious
     - One gate cell of the same kind at every tap, no inferred gates, SRAM
       clock pins counted in the skew.
     - clock script on layout final 4: 2.018 ns insertion and 0.243 ns skew
       over every sink, SRAM clock pins included
   * - 11
     - SRAM write-data hold and read access times were optimistic.
     - minor
     - Figures corrected: 1.03 ns hold, 6.97 ns derated access, capture at
       the pins.
     - sign-off timing of final 4 at the slow, typical and fast corners
   * - 12
     - A shifter driven by the updated pointer places each codeword one
       length too high.
     - minor
     - The start position travels with its codeword, and bit 6 of the sum
       marks a full word.
     - packer unit run over every position and length, bench decode
   * - 13
     - On a 100 um grid the spare distance is 70.7 um straight and 100 um
       Manhattan.
     - minor
     - Straight-line distance between cell centres, at most 75 um.
     - spare coverage and area in the layout check of final 4
   * - 14
     - The SRAM obstructs Metal1 to Metal3 over its whole area.
     - minor
     - East-west signals cross lanes in the south strip, and only Metal5 runs
       over the SRAMs.
     - global route without overflow (*open*: final 4 ends global routing
       with three tracks of overflow at lane 3's south-east SRAM corner)
   * - 15
     - With the status register at the west end, the B truncation path
       crosses 2.2 mm and queued frames need a third flip-flop.
     - minor
     - The truncation flag travels in every segment descriptor, and both
       reserved bits sit in the framer at the east end.
     - B revision sign-off (*open*)
   * - 16
     - A code parameter that carries over from frame to frame leaves a
       receiver that lost a frame, or started late, with the wrong ``k`` and
       out of codeword alignment until a reset.
     - serious
     - None needed. The running sum is cleared at the start of every
       heartbeat period, in every lane and in the reference model, so each
       segment decodes alone.
     - model test ``test_segments_decode_alone_after_k_rises`` (late, gapped
       and single-frame decodes; each breaks when the sum is carried), bench
       decode of every segment alone
   * - 17
     - A reserve of one partial word, the end markers and one heartbeat
       marker is overrun by later heartbeat markers while the link is
       stalled, and by the words still queued in the codeword FIFO.
     - serious
     - None needed. The 32-word reserve covers the full FIFO, the partial
       word, every end marker and a marker for each closed and the open
       period, and a merged heartbeat writes nothing.
     - bench run ``truncation`` (every buffer held past ``HIGH_WATER``
       through many heartbeats, ``OVERFLOW`` never set, occupancy polled)
   * - 18
     - Lanes that decide on their own to merge a heartbeat disagree when a
       descriptor place frees between their closings, and every later frame
       pairs different periods under a good CRC.
     - serious
     - None needed. Acceptance is decided once at the west end, and the
       descriptor FIFOs hold one place more than the periods that may wait,
       so every lane closes the same periods.
     - bench run ``truncation`` (lanes with unequal backlogs while periods
       merge), queue-bound assertions in the framer
   * - 19
     - A register-port reset that clears the held address and data while
       the core samples them can write a wrong register, and a request just
       after the reset can take the old access's acknowledge.
     - serious
     - The held address, data and write enable have no reset and load only
       when a request is taken. The acknowledge synchronizer resets high, so
       no request is taken until the old handshake has cleared.
     - bench run ``reg_reset`` (a reset at every 5 ns of a write, each
       followed by reads), assertion that the held fields stay put while the
       core can sample them, which fails on the earlier port
   * - 20
     - The floorplan text still gave the outline of the synthesized area over
       0.46, and its slice and end widths summed to 29.8 um less than the
       core.
     - minor
     - The specification now gives the start-of-placement area, the core and
       die that it yields, and the slice and end widths that the floorplan
       script derives.
     - layout check of final 11 (outline, starting utilization)
   * - 21
     - Slices widened to fill the core would move the straps against each
       SRAM pair, by 22 um at lane 3, and lose the short ``VDD!`` pins.
     - minor
     - None needed. The slice width is rounded to ten strap pitches, so the
       strap pattern repeats exactly in every slice.
     - ``grid`` and ``lvs`` of final 11
   * - 22
     - On a 3.1 mm trunk and a 1.23 mm climb the clock model reached 2.72 ns
       of insertion, over the 2.7 ns limit, with 0.10 ns left for ADC hold.
     - serious
     - None needed, since the case does not arise. The trunk runs on Metal4
       and Metal5 at double width and spacing, which the model had not
       assumed.
     - clock script of final 11: 2.047 ns insertion, 0.238 ns skew;
       ``slack`` holds ADC hold at both corners
   * - 23
     - Delay chains that pad the west taps match the trunk at the slow corner
       only, leaving up to 0.27 ns between taps at the fast corner.
     - minor
     - None in the tree. Hold repair at the fast corner covers the crossing
       paths between slices.
     - ``slack`` hold at the fast corner in both modes, final 11
   * - 24
     - The power grid section gave no strap width, and one reading of it
       (minimum-width straps fed from one end) reaches the 32 mV limit.
     - minor
     - The specification now gives the 2.2 um straps at 75.04 um pitch.
     - ``ir`` of final 11

Low-power derivative
--------------------

The plan's section on the low-power derivative was reviewed against the
requirements and release 1.0's reports (per-instance power, slow-corner
timing), in one pass over ordinary operation, limits and budgets. The three
findings below are serious, and each is fixed in the specification's section
on the derivative.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The first estimate counted every flip-flop of the coder and bunch
       finder as gateable, but 1,847 of them are pipeline stages that load
       in every cycle, the capture shift register loads in 9 of 12 cycles
       and the register bus pipeline in every cycle. Gating saves about
       32 mW, not 43, and 55 to 60 mW is really 56 to 58 mW once gates and
       spare flip-flops are counted.
     - serious
     - Estimate recounted register by register, with 5.3 uW for each gate
       and 3 mW for the spare flip-flops. The two RTL changes (capture loads
       once a period, pipeline stages load only in valid slots) are kept for
       a first gated layout above 57 mW.
     - power check of the derivative's layout, broken down from its
       per-instance power file (``runs/lp_1.rst``)
   * - L2
     - A derivative built from the base tree and checked with the base bench
       sends flag bit 15 at 0 and never sets ``TRUNC_SENT``, unlike the B
       chips in the same detector, and the base bench also fails frames with
       bit 15 set.
     - serious
     - The derivative's sources are the B revision's tree, and it runs the
       B bench. Its spares cover reverting change 1 in metal in every lane.
     - the derivative's sign-off with the B bench, and ``make
       lp-spare-cover`` near each lane's running-mean enable and the framer
   * - L3
     - Synthesis gives one gate to an enable however wide, so a wide bank
       needs buffer levels below its gate while an SRAM clock pin behind an
       always-enabled gate arrives earlier. With the trunk's spread, skew
       passes 0.6 ns.
     - serious
     - Balance at the flip-flops: every sink lies behind two gates, each
       second gate is padded by its measured mean sink arrival, and ungated
       flip-flops and SRAM clock pins get always-enabled second gates of the
       same kind.
     - clock script over every sink, SRAM pins included, at the slow corner
       with the fast corner printed (``make lp-check-clock``)

C revision
----------

The plan's section on the C revision was reviewed against the requirements,
the whole plan and release 1.1's sources and run records. A six-sample
bunch, a bunch after a heartbeat, truncation, a disabled lane, a core reset
and scan shift were worked through the C revision, and in each
``mean_update <= proceed`` behaves as in the base revision. The running-sum
clock gates take their enables after the ``mean_update`` flip-flop, so the
change leaves the gates and their setup checks alone. The running sums now
load on two more differences of every bunch, which the derivative's 54.81 mW
(run release-1.1) leaves room for under the 60 mW goal. Findings C1 to C3
are serious and C4 is minor. Every test and run named below passed in run
lp-c-1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A detector holds derivative chips from the first metal and C chips
       from the respin. With ``ID`` at 0x1420 in both, and nothing in the
       stream to say which coding sent it, a receiver that picks the other
       revision's decoder decodes wrong samples under a good CRC.
     - serious
     - ``ID`` reads 0x3420 (format 3) in the C revision, set in metal with a
       spare gate beside the west end's register bank. The interface
       description lists each revision's ``ID`` and coding, and says that
       base, B and derivative chips read the same value.
     - C bench run ``registers`` (``+test=registers``) reads 0x3420; ``make
       lp-c-equivalence`` proves the C netlist equal to the C RTL through
       the gates
   * - C2
     - The B revision's incremental reroute was given 215 nets and rerouted
       225 (run eco-b-1), and the sign-off's frozen clock-tree check looks
       at cells and sinks, not wires. The derivative is within 58 ps of the
       insertion limit and 15 ps of the clock-pin slew limit (run
       release-1.1), so a clock
       wire ripped up and routed again could pass either limit unseen.
     - serious
     - Clock nets are kept out of the reroute, and the ECO script stops if
       the wiring of any clock net differs from the derivative's.
       Insertion, skew and clock-pin slew are measured again at both
       corners.
     - clock-wire comparison in the ECO script; ``make lp-c-check-clock`` at
       the slow and fast corners; clock-pin slew in the C level's sign-off,
       run lp-c-1
   * - C3
     - B's directed tests of change 1 have no base counterpart. In the edges
       run's bunch after a heartbeat (levels 410, 490, 510, 495, 495, 495
       in every lane), B expects three escapes per lane, while by hand C
       sends one escape and then Rice codewords. The model's test of the
       first two differences exists only in B. Kept unchanged, both fail on
       a correct C netlist. Dropped, no directed test checks each lane's
       rewire at the start of a bunch.
     - serious
     - Both tests stay in the C test patch and expect what the C model
       gives.
     - C bench run ``edges`` (``+test=edges``) on the RTL and on the C
       netlist in the sign-off; ``python3 model/test_model.py`` in the C
       tree
   * - C4
     - The spare count and cover take only cells of the named spare groups
       whose inputs sit on the group's ties. The cells that served change 1
       are synthesized cells of any kind, and some may also serve other
       logic (the low bits of ``count_now`` feed its incrementer too), so
       counting them would promise spares that a later change cannot use.
     - minor
     - The ECO ties the cells that served only change 1 and lists them
       apart as unused. Only the named spare groups count as free spares.
     - ``make lp-c-spare-count`` and ``make lp-c-spare-cover`` on the C
       layout

150 MHz speed grade
-------------------

The plan's section on the speed grade was reviewed against the
requirements, the whole plan, the released design's sources and run records
and the kit's SRAM Liberty. The grade's throughput, SRAM timing, read-out
order, register-port crossing at 7.5 core periods, clock-gating setup, port
budgets, power, IR drop and insertion were worked through the plan. The
throughput goals hold at 6.666 ns (400.04 MS/s, 2400.2 Mb/s), the
multicycle path's hold check at the launching edge is right (2.39 ns of
minimum clock to data at the fast corner), the register port's return of 13
core cycles (86.7 ns) stays inside the 100 ns before a new request, and
power scales to about 68.5 mW. H1 is serious, H2 minor and H3 a correction.
The bench runs, gate simulations and sign-off timing named below passed in
runs hs-1 and release-1.3, with the reader's assertions evaluated in every
bench run on the RTL (the netlists hold no assertions), and the planted
faults of H1 failed at their assertions in run hs-assertions.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - With eight credits after an idle link, the framer requests three
       words of lane 0 in cycles 0 to 2 and lane 1 from cycle 4. A reader
       that holds its own reads back to every other cycle moves lane 0's
       reads to cycles 0, 2 and 4, so lane 1's first word meets lane 0's
       third in lane 1's reader. The reader keeps lane 1's word, lane 0's
       third word is lost, later words shift by one under a good CRC, and
       the lost credit never returns (eight such losses stop the link).
     - serious
     - The framer requests at most every other cycle, and every reader
       reads in the cycle its request arrives and captures two cycles
       later, so every round trip grows by one cycle and stays fixed. The
       reader asserts that no read follows a read and that no capture meets
       a passing word, and that every capture comes three cycles after its
       read.
     - the locked bench's twelve runs on the grade's RTL and netlists at
       6.666 ns, with the assertions on the RTL; ``make hs-assertion-faults``, in
       which a reader that captures after one cycle, a framer that requests
       back to back and a lane 1 reader without its delay each fail at
       their assertion (run hs-assertions)
   * - H2
     - A test stand holds a base engineering chip and a speed-grade chip.
       Both would read 0x1420, while their code parameters differ from the
       third difference of a bunch on, so a receiver that picks its decoder
       by ``ID`` decodes one of them wrongly under a good CRC. The reason
       that the base, B and derivative revisions share the value (masks
       through Contact fixed) does not hold for a new block.
     - minor
     - The grade reads 0x2420 (format 2), listed in the interface
       description's table. Its bench is the locked B bench with a test
       patch that changes nothing but the expected ``ID``.
     - bench run ``registers`` on the grade; ``hs/tests.patch`` changes
       five lines, each only the expected ``ID`` value
   * - H3
     - The plan gave 6.56 to 6.86 ns from clock to data for the SRAM's read
       port, the rising arc only. The falling arc starts at 6.45 ns.
     - correction
     - Figure corrected to 6.45 to 6.86 ns. The conclusion stands, since
       both exceed the 6.1 ns of a cycle.
     - sign-off timing of the grade, with the SRAM capture under its
       multicycle path

Single-port derivative
----------------------

The plan's section on the single-port derivative was reviewed against the
requirements, the whole plan, the sources of the derivative and the speed
grade, and the kit's views of both SRAMs. A heartbeat pad during a run of
reads, a segment whose last word is still queued, the framer's credits and
the read-out order, ``OCCUPANCY`` and the full-buffer rule at 511 words, a
disabled lane, a core reset and scan shift were worked through the block.
The write queue peaks at two words, every lane's round trip stays fixed,
and a word accepted at 511 words is written only after the read of its
address. S1 is serious, S2 and S3 are minor. The table names what covers
each finding and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With the 784 um SRAM at the north edge of its slice, the south strip
       is about 303 um tall (about 506 um in the derivative) and holds
       about 35% of a 666 um slice's placeable area. Its 202,000 um2 take
       about 93,000 um2 of cells at 46%, while capture, bunch finder, coder
       and codeword FIFO need at least 180,000 um2 of a lane's 267,000 um2.
       About 85,000 um2 of them must then sit beside the SRAM, where the
       plan placed only a pin-edge column of about 25,000 um2, and the
       gated leaf trees climb about 1.1 mm instead of 0.5 mm against the
       derivative's 58 ps of insertion margin (run release-1.1).
     - serious
     - The lane's logic fills the slice beside the SRAM as well as the
       strip. The pin-edge column holds the read-capture flip-flops, the
       port and its queue, the tie cells and the hold-delay cells. The
       packer sits beside the SRAM's southern half, with coder, FIFO and
       bunch finder between it and the strip. The split follows the trial
       placement's measured area of each unit, and each lane's taps leave
       the trunk for the middle of the logic that they drive, with the
       climb budgeted before the trial's clock tree is built. Placement
       regions round the column and the packer left reset chains of up to
       60 buffers (-2.6 to -3.5 ns), so only the ends stand in regions,
       sized by their measured share of the cells, and the lanes' units
       take their places by their nets. The packer then stands beside the
       SRAM's middle and upper half, with the FIFO beside it, and the other
       units as planned.
     - trial placement runs ``sp-trial`` and ``sp-trial-regions``: the lane
       logic beside the SRAM and in the strip, +0.335 ns of setup slack
       placed, no global route overflow, layout picture and congestion map
       committed. The clock script over every sink, SRAM clock pins
       included, gives 2.485 ns of insertion and 0.224 ns of skew at the
       slow corner on the trial's routed layout, and the release run's
       figures stand in the integration notes
   * - S2
     - The plan allowed the packer three words in eight cycles. A word
       completes in cycle c, a heartbeat pads one in c+1, and words
       complete in c+4 and c+7, which makes four. With reads in c, c+2,
       c+4 and c+6 the port reads or writes in every cycle from c+2 to
       c+7, and the queue reaches two words.
     - minor
     - The rate is the bound of ``floor((63 + 24n)/64) + 1`` words in n
       cycles, with this case named, and the specification derives the
       queue depth of two from it.
     - the port's queue-overflow assertion, evaluated in every bench run,
       holds in all twelve; in run ``sp-assertions`` a one-word queue fails
       at it in the heartbeats and core-reset runs (the ten others never
       fill two words, and pass)
   * - S3
     - The plan put the SRAM's signal pins at 3 to 774 um along its edge.
       The kit's LEF has them from 3.3 to 780.9 um (777.6 um), and
       ``A_CLK`` at 386.4 um, about 700 um above the core's south edge
       rather than 784 um from the strip. 207 of the edge's 348 pins are
       tied off, which the congestion estimate left out. The plan also
       gave the two-port SRAM's obstruction as Metal1 to Metal3, where its
       LEF obstructs Metal1 to Metal4.
     - minor
     - Figures corrected, and the tie cells counted in the pin-edge
       column.
     - layout check of the trial placement (0 faults) and its global
       route (no overflow; 69 to 76% mean use in the 40 um beside each pin
       edge, at most 100% in single routing cells), in runs ``sp-trial``
       and ``sp-trial-regions``

Short disabled period
---------------------

The first mend of a lane disabled for a heartbeat period of one or two
sample periods counted the segments that a lane still owed and held one
waiting empty descriptor. It was reviewed against the specification's
sections on heartbeats, lane enable and frames and the B tree's RTL, with
directed runs of the bench. Three owed segments, a lane disabled alone, a
stalled link, the phases of a heartbeat against a capture and a core reset
with descriptors owed gave no fault. Two heartbeat periods of one sample
period each in a row did. All three findings are serious and share one fix,
the queue of closings that "Lane enable" in the specification describes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Lanes 1 to 3 are disabled in two heartbeat periods of one sample
       period each, and the next capture follows 12 to 24 cycles after the
       second. Both empty closings fall while the enabled period's segment
       is owed, and the one waiting flip-flop holds only one of them, so the
       lanes push one empty descriptor for two periods and a frame never
       comes.
     - serious
     - A queue of up to three closings in heartbeat order, each flagged
       empty or not. A segment leaves the head when the writer pushes it,
       an empty descriptor as soon as it reaches the head.
     - run ``two_short_off``: fails on the count form for gaps 12 to 24,
       passes on the queue form for every gap from 12 to 25, 36 and 120
   * - D2
     - The same with the lanes enabled in the second short period and the
       next capture 12 to 23 cycles later. The second period's segment can
       be pushed while the first period's empty descriptor still waits
       for the count to reach zero, so a frame flags a lane inactive while
       carrying its data and the next flags it active with an empty
       segment.
     - serious
     - The queue above. A segment push while an empty descriptor waits at
       the head, a push that no closing owes and a fourth closing are
       assertion failures in the RTL.
     - run ``two_short_on``: fails on the count form for gaps 12 to 23,
       passes on the queue form
   * - D3
     - After D1 the lanes' descriptors stay one heartbeat period behind,
       so every later frame carries the period before's data under good
       CRCs until a core reset.
     - serious
     - The queue above.
     - run ``two_short_lag``: fails on the count form in all four cases,
       passes on the queue form (32 frames)
