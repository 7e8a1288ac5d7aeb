Speed grade: the reader's assertions fail on broken readers
===========================================================

Run ``hs-assertions`` is ``make hs-assertion-faults``
(``scripts/hs_assertion_faults.sh``) on the grade's tree of commit
``fc67443``, run after commit ``b846d7f``. The assertions at the end of
``hs/rtl/buffer_reader.sv`` are the proof of the multicycle path that the
constraints give the SRAM read, so each must be seen to fail. The script
copies the grade's tree three times, changes one line in each copy, and
runs the smoke and saturation runs of the locked bench on it through the
sign-off command's bench check. A copy passes only when its bench fails at
the expected assertion.

=======================  ========================================  ==========================  ========================
Fault                    Change                                    Assertion that must fail    Result
=======================  ========================================  ==========================  ========================
capture_after_one_cycle  ``captured_valid <= read_pending``: the   every capture three cycles  fails at line 97, smoke
                         reader captures one edge after the read   after its read (line 97)    and saturation
requests_back_to_back    the framer's fetch loses                  no read in the cycle after  fails at line 95, smoke
                         ``&& !request_out.valid``                 a read (line 95)            and saturation
lane_1_undelayed         lane 1's reader without its request       no capture meeting a        fails at line 99, smoke;
                         delay                                     passing word (line 99)      saturation passes
=======================  ========================================  ==========================  ========================

Lines from the bench check::

    faults: capture_after_one_cycle
    FAIL  bench        0 of 2 items passed, 234 s
            fail run/test=smoke,case=smoke,casedir=cases: %Error: buffer_reader.sv:97: Assertion failed in bloedite_pkt_tb.dut.g_lane[0].u_lane.u_reader: 'assert' failed.
    faults: requests_back_to_back
    FAIL  bench        0 of 2 items passed, 235 s
            fail run/test=smoke,case=smoke,casedir=cases: %Error: buffer_reader.sv:95: Assertion failed in bloedite_pkt_tb.dut.g_lane[0].u_lane.u_reader: 'assert' failed.
    faults: lane_1_undelayed
    FAIL  bench        5 of 6 items passed, 275 s
            fail run/test=smoke,case=smoke,casedir=cases: %Error: buffer_reader.sv:99: Assertion failed in bloedite_pkt_tb.dut.g_lane[1].u_lane.u_reader: 'assert' failed.

A reader that captures after one cycle breaks neither of the other two
assertions once the framer spaces its requests, and the bench's SRAM model
answers without delay, so its data checks alone would not see it. That is
why the middle assertion compares each capture with the read enable three
cycles back, and not with the reader's own pipeline flops. The lane 1 fault
shows in the smoke run only, where lanes 0 and 1 send words close together;
in the saturation run the framer's spacing happens to keep them apart.

An earlier form of the middle assertion,
``captured_valid == $past(read_enable, 3)``, failed the ``core_reset`` run
of the grade's bench on a correct reader: a 2 ns test-mode reset pulse
between clock edges clears the pipeline but not the history that ``$past``
keeps. The assertion now checks only that a capture has its read, and the
bench passes 16 of 16 items with it.
