Single-port derivative: the port's assertions fail on broken ports
==================================================================

Run ``sp-assertions`` is ``make sp-assertion-faults``
(``scripts/sp_assertion_faults.sh``) on the block's tree of commit
``a710a67``. The four assertions at the end of ``sp/rtl/buffer_port.sv``
hold the rules of the buffer port in the specification's section
"Single-port derivative": the write queue never overflows, no read
addresses a queued word, the SRAM never reads and writes in one cycle, and
no segment closes while its descriptor still waits. Each must be seen to
fail once. The script copies the tree from ``make sp-source`` once for each
fault, changes the port in the copy, and runs part of the locked bench on
it through the sign-off command's bench check, with two threads for each
copy and three copies at once. A fault passes only when a run fails at the
expected assertion, and the script fails when a change matches nothing in
the port. The whole run took 8 minutes. Each copy and its log stay in
``build/sp/faults/NAME``, and the bench's logs in
``build/signoff/sp_fault_NAME``.

The simulator reports a failed assertion at the line of its ``$error``
action, one line below the property, so the script looks for that line
together with the assertion's message.

================================  ==============================  ======================  ===============  ===========================
Fault                             Change to the port              Assertion that must     Runs             Result
                                                                  fail
================================  ==============================  ======================  ===============  ===========================
queue_one_word                    ``QUEUE_DEPTH = 1``             queue overflow          saturation,      fails at line 100 in
                                                                  (line 100)              heartbeats,      heartbeats and core_reset;
                                                                                          core_reset       saturation passes
write_beside_read                 ``write_now = queued[0]``: the  read and write in       smoke,           fails at line 108 in both
                                  write is no longer held off by  one cycle (line 108)    saturation
                                  a read
write_when_full                   ``write_now =                   segment closed while    smoke,           fails at line 111 in both
                                  queued[QUEUE_DEPTH-1] &         the descriptor waits    heartbeats
                                  ~read_enable``: the queue       (line 111)
                                  writes only when it is full
early_descriptor_write_when_full  the same, and ``release_now =   read of a queued        smoke,           fails at line 104 in smoke
                                  pending``: the descriptor goes  word (line 104)         saturation,      and lane_enable;
                                  out at once                                             lane_enable      saturation passes
================================  ==============================  ======================  ===============  ===========================

Lines from the script, with the log paths cut::

    faults: queue_one_word fails at 'buffer_port.sv:100: .*write queue overflow' as expected: PASS
    FAIL  bench        5 of 7 items passed, 244 s
            fail run/test=core_reset,seed=3,casedir=cases: %Error: buffer_port.sv:100: Assertion failed in bloedite_pkt_tb.dut.g_lane[1].u_lane.u_port: write queue overflow
            fail run/test=heartbeats,seed=7,casedir=cases: %Error: buffer_port.sv:100: Assertion failed in bloedite_pkt_tb.dut.g_lane[3].u_lane.u_port: write queue overflow
    faults: write_beside_read fails at 'buffer_port.sv:108: .*read and write in one cycle' as expected: PASS
    FAIL  bench        0 of 2 items passed, 248 s
            fail run/test=smoke,case=smoke,casedir=cases: %Error: buffer_port.sv:108: Assertion failed in bloedite_pkt_tb.dut.g_lane[0].u_lane.u_port: read and write in one cycle
    faults: write_when_full fails at 'buffer_port.sv:111: .*segment closed while the last descriptor waits' as expected: PASS
    FAIL  bench        0 of 2 items passed, 248 s
            fail run/test=smoke,case=smoke,casedir=cases: %Error: buffer_port.sv:111: Assertion failed in bloedite_pkt_tb.dut.g_lane[0].u_lane.u_port: segment closed while the last descriptor waits
    faults: early_descriptor_write_when_full fails at 'buffer_port.sv:104: .*read of a queued word' as expected: PASS
    FAIL  bench        5 of 7 items passed, 258 s
            fail run/test=smoke,case=smoke,casedir=cases: %Error: buffer_port.sv:104: Assertion failed in bloedite_pkt_tb.dut.g_lane[0].u_lane.u_port.g_hazard[0]: read of a queued word at 15
            fail run/test=lane_enable,seed=6,casedir=cases: %Error: buffer_port.sv:104: Assertion failed in bloedite_pkt_tb.dut.g_lane[0].u_lane.u_port.g_hazard[0]: read of a queued word at 102
    faults: every fault failed at its assertion: PASS

The unchanged port passes all twelve runs (``make sp-function``, bench 16
of 16 items on the same sources).

A queue that writes only when it is full never empties once a word has
entered it, so the first segment's descriptor never leaves, and the next
close in that lane finds it waiting. The framer fetches a frame only once
every lane's descriptor for it has arrived, so that lane is never read and
no read meets the full queue. That is why this fault trips the descriptor
assertion and not the overflow one.

Every run of the bench
----------------------

Before the runs above were chosen, each fault ran on all twelve runs of the
bench with a copy of the script that lists every run. Two more trials ran
the same way: ``early_descriptor``, the descriptor sent at once from a
queue that writes as usual (``release_now = pending`` alone), and
``hazard_unchecked``, the hazard fault with the property of line 103 set to
``1'b1``.

================================  ===================================  ===============================  ===========================
Fault                             Fails at the expected line           Fails elsewhere                  Passes
================================  ===================================  ===============================  ===========================
queue_one_word                    heartbeats, core_reset                                                the other ten runs
write_beside_read                 all twelve runs
write_when_full                   all twelve runs
early_descriptor_write_when_full  smoke, backpressure (lanes),         core_reset at line 100 (queue    workload, saturation,
                                  reg_reset, registers, lane_enable,   overflow)                        backpressure (edges)
                                  heartbeats, edges, truncation
early_descriptor                  no run                                                                all twelve runs, 16 of 16
                                                                                                        items
hazard_unchecked                                                       the bench's frame checks in the  workload, saturation,
                                                                       eight runs of line 104 above;    backpressure (edges)
                                                                       core_reset at line 100
================================  ===================================  ===============================  ===========================

The early descriptor alone
--------------------------

The first fault tried for the read hazard was the obvious one, a
descriptor sent as soon as the segment closes (``release_now = pending``).
It passes every run, and neither the hazard assertion nor the bench can
see it, because it breaks the rule without letting a read meet a queued
word. The descriptor then leaves in the cycle after the close, and the
segment's last word is in the SRAM at most two cycles later (section
"Queue depth" of the specification). The descriptor is registered in its
own slice and in each slice east of it, the framer registers it and starts
the fetch, and the request is registered at the framer, in each slice on
its way back west and in the reader's fixed delay. The lane's first read
therefore comes at least 11 cycles after its descriptor leaves, whichever
lane it is. The fault needs a queue that holds words for longer, such as
the queue that writes only when full, and with that queue the hazard
assertion fails in eight runs of twelve.

When the hazard assertion is disabled in that fault, the bench fails in
the same eight runs by its own checks, because the framer sends what the
SRAM held at that address before the word::

    fail run/test=smoke,case=smoke,casedir=cases: BENCH FAIL at 20894.997 ns: link word 66 is 0:0000, the model expects 0:fa00
    fail run/test=truncation,seed=12,casedir=cases: BENCH FAIL at 232228.210 ns: frame 10 lane 0 bit 12171: channel 6 bunch at period 1496 holds 123 samples, end marker says 2004

Not caught
----------

* A descriptor sent before the queue drains is caught by nothing, neither
  by an assertion nor by the bench. Only the rule's consequence is checked,
  and with the queue as it is the rule has a wide margin: the last word is
  written at most two cycles after an early descriptor would leave, and the
  first read comes 11 cycles after it. A change that shortens the fetch
  path or slows the queue enough is seen by the hazard assertion and by the
  bench's frame checks, as the two trials with the slow queue show.
* Only heartbeats and core_reset bring the queue to two words. The two
  queues behave alike until the first cycle that starts with two words, so
  in the other ten runs, the workload and saturation among them, the queue
  never holds two words, and a one-word queue passes them.
* With the queue that writes only when full and the early descriptor, the
  workload, saturation and backpressure (edges) runs pass. Under steady
  traffic the next segment's first word arrives before the fetch of the
  last word and pushes that word into the SRAM in time.
