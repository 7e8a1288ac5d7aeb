Run disabled-period: a lane disabled for one or two sample periods
==================================================================

A heartbeat period of one sample period is legal: the third acceptance rule
only asks for one ``adc_valid`` since the last accepted heartbeat took
effect, and ``adc_valid`` may come late. With a lane disabled for such a
period, two faults showed in every block built from the frozen RTL.

Descriptor order. ``adc_capture`` pushed the empty descriptor of the
disabled heartbeat period at the capture of the next tagged period
(``accept & tag_pending & ~current_active``). The segment of the enabled
period before it is pushed by the writer only after the coder has handled
that period's last sample, which needs the capture after the disabled one,
and after its closing codewords have passed the FIFO and the packer. With
lanes 1 to 3 disabled for period 100 alone, lane 1 pushed the empty
descriptor 22 cycles before its segment, and the framer sent:

::

  frame HB_NUMBER 1 flags 0f00 lengths 1 0 0 0   (expected 1 5 5 5)
  frame HB_NUMBER 2 flags 0100 lengths 1 5 5 5   (expected 1 0 0 0)

Both CRCs were good. The capture stage now counts the segments that the
lane owes (up on a segment closing, down on the writer's push, two bits)
and holds the empty descriptor until none is owed. At most
``MAX_PENDING`` closings wait in a lane, so the count never wraps, and the
RTL asserts that it neither wraps nor falls below zero.

Bunch window. ``bunch_finder`` cleared the flag history for the first
period after a disabled one (``fresh``). After a gap of one sample period,
the sample coded in that period is the last one of the enabled period
before the gap, so its own flag and those of the three samples before it
were lost. Channel 0 above threshold in period 118 gave a bunch of 116 to
118 with count 3, and sample 119 was never sent. The finder now judges the
coded sample by the flags as they stand and still starts the history again
for the samples after the gap. The specification's "Bunch finding" states
the rule that follows: a lane enabled again after a disabled heartbeat
period counts every sample before that period as below threshold for the
samples after it, and a sample before that period still counts the samples
after it.

The base revision is taped out and keeps both faults. The mend is
``eco/b_revision/disabled_period.patch``, so the B revision carries it in
metal (run eco-b-2) and the derivative, the C revision, the speed grade and
the single-port derivative in their RTL.

Results
-------

Two bench runs and a model test were added (``tests_disabled_period.patch``).

===============================  ==============  ================  ==============
Run                              Base modules    Order mend only   Both mends
===============================  ==============  ================  ==============
``disable_order``                fails           passes            passes
``disable_window``               fails           fails             passes
twelve runs of ``design.json``   pass            not run           pass
model ``test_model.py``          fails (old rule in the model)     23 of 23 pass
===============================  ==============  ================  ==============

The sign-off command's coverage check, which runs the two runs as a second
bench, passed on the mended B tree (3 of 3 items, 370 s) and failed with
the base modules laid into it:

::

  error run: run test=disable_order,casedir=cases of bloedite_pkt_tb does not pass: BENCH FAIL at 25286.488 ns:
  frame HB_NUMBER 1: enabled lane 1 sends an empty segment

A first build of the second bench in Verilator failed on the mended tree
too, because a string of width zero in a conditional expression printed as
a space there and not in the simulator. The bench no longer puts an empty
string in a conditional expression.

Not checked: only one segment is ever owed in these runs, so the count is
not driven to two; a lane disabled alone in the middle of the slice chain
and a stalled link are not driven with a short disabled period.
