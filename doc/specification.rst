Bloedite-PKT specification
==========================

Bloedite-PKT is the digital back end of a 32-channel TPC front-end chip in
IHP SG13G2. It takes 10-bit samples from 32 ADCs at 10 MS/s, keeps only the
bunches of samples around a signal, Rice-codes the differences inside each
bunch, packs the codewords into 64-bit words, buffers them in SRAM, and sends
them as heartbeat-aligned frames, each closed by a CRC-32, over a 16-bit
valid/ready link. The core clock runs at 120 MHz, twelve times the sample
rate. The block is one flat sign-off level named ``bloedite_pkt``.

The ports and registers are listed in the interface description. This
document gives the behaviour behind them, the sizes derived from it, and the
floorplan and clocking.

Parameters
----------

========================  =======  ==========================================
Name                      Value    Meaning
========================  =======  ==========================================
``N_LANES``               4        coding lanes, each with two SRAMs
``N_CH``                  8        channels per lane, ``32 / N_LANES``
``SLOTS``                 12       core cycles per 10 MS/s sample period
``FIFO_DEPTH``            32       codeword FIFO entries per lane
``HIGH_WATER``            480      buffer words at which truncation starts
``LOW_WATER``             384      buffer words below which it ends
``HB_MIN_CYCLES``         768      shortest heartbeat spacing, core cycles
``HB_LATENCY``            6        heartbeat pin to lane tag, core cycles
``MAX_PENDING``           3        closed periods waiting before a merge
``DESC_DEPTH``            4        descriptor FIFO entries per lane
========================  =======  ==========================================

Channel ``c`` belongs to lane ``c / N_CH`` (integer division) and is
channel ``c % N_CH`` within it. Lane 0 sits at the west end, over channels 0
to 7. ``HB_LATENCY`` is ``N_LANES + 2``.

Data flow
---------

Each lane is a pipeline of its own:

#. The ADC capture registers the lane's 80 bits of ``adc_data`` when
   ``adc_valid`` is accepted, then presents one channel per cycle in slots 0
   to 7. Slots 8 to 11 are idle.
#. The bunch finder subtracts the pedestal, compares the result with the
   threshold, and keeps a delay line of samples and above-threshold flags for
   each channel.
#. The Rice coder works on the sample two periods old. It emits up to three
   codewords for one slot, plus the heartbeat marker and a pad command at the
   end of a heartbeat period.
#. The codeword FIFO (32 entries, three writes and one read a cycle) absorbs
   bursts.
#. The packer takes one codeword a cycle and funnels it into 64-bit words.
#. The burst buffer writes each word into its two SRAMs (upper half in one,
   lower half in the other) at the write pointer. The framer reads it back.

The framer at the east end collects one segment descriptor per lane and
heartbeat period, and sends frame ``h`` once every lane has closed segment
``h``.

Sample capture
--------------

``adc_valid`` is accepted when at least 12 core cycles have passed since the
last accepted ``adc_valid``, or when none was accepted since the core reset
ended. An ``adc_valid`` that comes sooner is ignored and sets
``STATUS.ADC_EARLY``. A late ``adc_valid`` is normal, and the lane waits for
it. A level held high is accepted once every 12 cycles and sets
``ADC_EARLY``. Each accepted ``adc_valid`` starts a sample period. Sample
periods are numbered from 0 at the first one after the core reset.

The sample time ``t`` of a period is its number within the heartbeat
period, counted from 0 at the tagged period (see below) and modulo 2048.
Before the first accepted heartbeat, ``t`` counts from the first period after
the core reset.

Bunch finding
-------------

For a raw sample ``x`` of channel ``c`` the lane forms the pedestal-subtracted
value ``y = max(x - PEDESTAL[c], 0)``, a 10-bit unsigned value. The sample is
above threshold when ``y > THRESHOLD[c]``, and only in a period in which the
lane is enabled (see lane enable).

Sample ``u`` is in a bunch exactly when some sample from ``u - 3`` to
``u + 2`` of the same channel is above threshold. A bunch therefore starts
with two pre-samples and ends with three samples below threshold, and a
crossing inside the tail extends it. A crossing of one sample gives a bunch
of six samples. Samples before the core reset, or from periods in which the
lane was disabled, count as below threshold. A lane enabled again after a
disabled heartbeat period counts every sample before that period as below
threshold for the samples after it, while a sample before that period still
counts the samples after it.

The coder handles period ``p`` when period ``p + 2`` has been captured. A
period is therefore coded only once two further ``adc_valid`` pulses have been
accepted, and you must keep ``adc_valid`` running for two periods after the
last period that you want coded.

Codewords
---------

A lane segment is a string of codewords, sent most significant bit first.
Rice codewords never start with eight ones, so the prefix ``11111111``
followed by a two-bit type marks the reserved codewords:

================  ==========================================  =====
Codeword          Bits, first to last                         Width
================  ==========================================  =====
Rice difference   ``q`` ones, one zero, ``k`` remainder bits  1..16
Raw sample        ``y[9:0]``                                  10
Header            prefix, ``00``, channel[2:0], ``t[10:0]``   24
End marker        prefix, ``01``, trunc, count[12:0]          24
Escape            prefix, ``10``, ``z[10:0]``                 21
Heartbeat marker  prefix, ``11``                              10
================  ==========================================  =====

The channel field is the channel within the lane. A bunch is a header, the
raw first sample, one difference codeword (Rice or escape) for each later
sample, and an end marker. The end marker's count is the number of samples
in the bunch as sent (the raw sample included), modulo 8192, and its trunc
bit says that the buffer cut the bunch short.

A difference ``d = y[u] - y[u-1]`` is mapped to ``z = 2d`` for ``d >= 0``
and ``z = -2d - 1`` otherwise, so ``z`` is 0 to 2046. With the channel's
parameter ``k``, ``q = z >> k`` and the remainder is ``z mod 2^k``. When ``q``
is 8 or more the difference is sent as an escape.

Code parameter
~~~~~~~~~~~~~~

Each channel keeps a 13-bit running sum ``A``. It is cleared by the core
reset, in every period in which the lane is disabled, and at the start of
every heartbeat period (in the tagged period, before its first codeword), so
a receiver can decode each segment without the ones before it. ``k`` is the bit length of
``A >> 4`` (0 for 0, 1 for 1, 2 for 2 and 3, and so on, at most 9). Each
difference that is coded and sent, Rice or escape, uses the ``k`` from the
current ``A`` and then updates it to ``A - (A >> 2) + z``. ``A`` settles near
four times the mean of ``z``. Raw samples, end markers and headers leave
``A`` alone, and ``A`` is kept from one bunch to the next within a heartbeat
period.

Coding order
~~~~~~~~~~~~

The coder visits the channels of a period in slot order. For channel ``c``
in period ``p`` with the lane enabled:

=====================  ======================  ==============================
Bunch open before      Sample ``p`` in bunch   Codewords
=====================  ======================  ==============================
no                     no                      none
no                     yes                     header with ``t(p)``, raw ``y``
yes                    yes                     difference
yes                    no                      end marker, trunc 0
=====================  ======================  ==============================

When period ``p + 1`` is the tagged first period of a new heartbeat period,
the coder first emits the codewords of slots 0 to 7 of period ``p`` as usual.
After slot 7 it closes every bunch that is still open with an end marker
(trunc 0), in channel order, and then emits the heartbeat marker and a pad
command. These closing codewords come in the idle slots 8 to 11, at most
three a cycle. Closing in channel order after the last slot keeps the
decoding rule below exact, since every open bunch then waits for a sample of
period ``p + 1``. The still-active bunches open
again in period ``p + 1`` with new headers at ``t = 0``, so a bunch that
spans a heartbeat is sent as two bunches, one in each segment.

While the lane is truncating (see below), an open bunch gets an end marker
with trunc 1 in place of its next codeword, and no bunch opens. This holds
also when that codeword would have been the bunch's own end marker.
Heartbeat markers are always written.

A receiver decodes a segment alone. It starts with no bunch open. A header
opens a bunch at its channel and time, and the raw sample follows it. Every
other codeword belongs to the open bunch with the lowest (next sample time,
channel) pair, because the coder emits in period order and then slot order.
The heartbeat marker ends the segment, and the rest of its 64-bit word is
zero.

Codeword budget and FIFO depth
------------------------------

The packer takes one codeword a cycle, twelve a period. The shortest bunch
(one crossing) has six samples and eight codewords, so each channel adds at
most 8/6 codewords a period on average, and ``N_CH x 8/6 <= 12`` gives
``N_CH <= 9``. Three lanes (11 channels) fail this and are excluded. Bunches
that close and open again make at most eight codewords in seven periods, so
a lane of eight channels needs at most 9.2 codewords a period on average.

The worst burst is a heartbeat that falls just after every channel opened a
bunch after a gap. In the last period of the heartbeat period the coder
emits a header and a raw sample for each of the eight channels in slots 0 to
7, then eight end markers, a heartbeat marker and a pad command in slots 8 to
11 (26 entries), and in the
tagged period a header and raw sample for each (16 entries). The packer
drains 12 a period, so the FIFO holds at most 14 entries after the first
period and 18 after the second, and within the first period, where 26
entries arrive in twelve cycles while twelve leave, at most about 16 plus the
backlog before it. Heartbeats are at least 64 periods apart, and the average load
leaves at least 2.8 entries a period of slack, so the backlog has gone long
before the next one. 32 entries cover the worst case of about 22 with
margin. An overflow would lose codewords silently, so the RTL asserts that
the FIFO never overflows.

Packer
------

A FIFO entry carries a codeword left-aligned in 24 bits, its length (1 to
24), or a pad command with the segment's truncation flag. The packer keeps
the fill position ``pos`` (0 to 63) of the current 64-bit word.

The fill pointer is the one-cycle recurrence of the lane. In the first stage
the next position is the 7-bit sum ``pos + len`` (at most 87); bit 6 says
that the word is complete and bits 5 to 0 are the new ``pos``. A pad command
completes the word if ``pos`` is not 0 and sets ``pos`` to 0. The start
position travels down the pipeline with its codeword.

In the second stage a 96-bit funnel shifts the codeword right by its start
position into a 96-bit accumulator whose upper 64 bits are the current word.
When the word is complete its upper 64 bits are written and the lower 32
bits move up. A pad command writes the partial word with zeros after the
last codeword, and the lane then pushes a segment descriptor (end address,
truncation flag).

Burst buffer and truncation
---------------------------

Each lane's two 512x32 SRAMs form one buffer of 512 x 64-bit words. Port A
writes, port B reads, and both halves of a word share one address. The
write and read pointers are 10 bits wide (a wrap bit above the 9-bit
address), and the occupancy is their difference.

At the start of each coded period the lane compares the occupancy with the
water marks. It starts truncating at ``HIGH_WATER`` (480) words or more, and
stops when the occupancy falls below ``LOW_WATER`` (384). The margin of 32
words covers everything that can still be written after the decision: the
FIFO (32 entries of at most 24 bits, 12 words), the packer's partial word,
one end marker per channel (3 words), a heartbeat marker for each of at most
four closed periods and one partial period (5 words), and spare. A decision
not to truncate at 479 words can still be followed by the words of that
period, so the buffer holds at most about 505 words, and nothing is written
into a word that has not been read. The RTL asserts that the occupancy never
exceeds 511.

The two SRAM ports never address one word in one cycle, because the framer
reads only words that a segment descriptor has closed.

Heartbeats
----------

A rising edge of ``hb_strobe`` is a heartbeat. It is sampled by the core
clock, and one edge counts once however long the strobe stays high.
``HB_COUNT`` counts every heartbeat seen out of core reset.

A heartbeat is accepted when all of these hold:

* at least ``HB_MIN_CYCLES`` (768) core cycles have passed since the last
  accepted heartbeat, or none has been accepted since the core reset,
* fewer than ``MAX_PENDING`` (3) closed periods wait to be sent,
* the current heartbeat period holds at least one sample period, that is, an
  ``adc_valid`` has been accepted since the last accepted heartbeat took
  effect (or since the core reset).

The last rule keeps every heartbeat period non-empty, so that every lane
closes exactly one segment for every accepted heartbeat even when the ADC
stops.
Otherwise it is merged: the current heartbeat period simply goes on,
``STATUS.HB_MERGED`` is set, and the frame that eventually closes the period
carries the merged flag. A merged heartbeat never reaches the lanes, so it
writes nothing into any buffer.

The decision is taken once, at the west end, and every lane gets the same
tag. A lane never merges on its own. Its descriptor FIFO in the framer holds
``DESC_DEPTH`` (4) entries, and a descriptor is pushed only for an accepted
heartbeat and popped before that frame counts as sent, so at most
``MAX_PENDING`` (3) descriptors wait and every lane always finds room. Lanes
with different backlogs close a period at different times, but they always
close the same periods.

An accepted heartbeat whose rising edge is sampled at core clock edge ``n``
tags the first sample period whose ``adc_valid`` is accepted at edge
``n + HB_LATENCY`` or later. The tagged period is the first of the new
heartbeat period, in every lane at once. The lanes close their segments as
described under coding order, so each segment holds exactly the samples of
one heartbeat period, in whole bunches.

The supported heartbeat spacing is 768 to 4096 core cycles (6.4 us to 34.1
us). A heartbeat period must not exceed 2048 sample periods, because the
time field wraps there. Heartbeats merge while three closed periods wait,
so the link must not hold frames back long enough to stretch a period. A
period of 2048 sample periods lasts 24,576 cycles. The heartbeat that
closes it is the first one sampled 6 or more cycles after the last word of
the oldest waiting frame (see "Requests that meet" in the interface
description), which is at most 4101 cycles after that word. The oldest frame
must therefore complete within 20,475 cycles of the heartbeat that leaves
three periods waiting, and since it takes at most 8192 cycles with
``link_ready`` high, ``link_ready`` may be low for at most 12,283 cycles in
any 20,475. The first heartbeat after the core reset must come
within 2048 sample periods too. The upper bound is half the time that the link needs to send every
buffer full (``N_LANES x 512`` words of four link words each, 8192 cycles),
so a saturated link never waits for a heartbeat. Longer spacings work, but
the link may then idle while a full buffer waits for its period to close.

Lane enable
-----------

``CTRL.LANE_ENABLE`` is sampled at each accepted heartbeat, and the value
then in the register applies to the whole heartbeat period that the
heartbeat starts. A write that completes in the same cycle applies from the
next accepted heartbeat. The lanes' reset value is enabled.

An enabled lane codes its channels. A disabled lane codes nothing, and its
segments are empty (length 0, its active flag clear in the header). A lane
that is enabled at a heartbeat starts with cleared bunch state and a cleared
running sum, and its first possible header has ``t = 0``. A lane that is
disabled at a heartbeat first closes its bunches, writes its heartbeat
marker and pushes its segment, exactly as for any other heartbeat.
A lane pushes its descriptors in the order of the heartbeat periods. The
empty descriptor of a disabled heartbeat period is pushed only after every
segment of an earlier heartbeat period, and before every segment of a later
one. The segment of an enabled period leaves the writer only after that
period's last sample has been coded, which can come after the next tag, or
after the next two when the ADC pauses, so the lane keeps a queue of up to
three closed periods.

While a lane is disabled and idle, its gated clock branch (capture, bunch
finder, coder, FIFO, packer, SRAM write port) stops. The read side, the
register bank and the slice's pass-through registers run on the lane's
always-enabled branch, so a disabled lane never blocks another lane, the
register bus or the framer.

Frames
------

The framer sends frame ``h`` once every lane has pushed its descriptor for
heartbeat period ``h``. A frame is a sequence of 16-bit link words:

=============  ================================================================
Word           Content
=============  ================================================================
0              ``HB_NUMBER``, the ``HB_COUNT`` value just after counting the heartbeat that closed the period (1 for the first frame after the core reset, unless a heartbeat merged into its period)
1              flags: bit 15 any lane truncated (reserved and 0 in the base revision), bit 14 merged, bits ``8 + L`` lane L active, bits ``L`` lane L truncated
2 .. 5         segment length of lane 0 to 3, in 64-bit words (0 to 511)
6 ..           the segments in lane order, each 64-bit word as four link words, most significant first
last two       CRC-32, upper half then lower half; ``link_last`` is set on the lower half
=============  ================================================================

A lane is marked truncated when its segment holds an end marker with trunc
1. Reserved bits read 0.

The CRC-32 uses the polynomial 0x04C11DB7 and the initial value 0xFFFFFFFF,
without reflection or final inversion (the CRC-32/MPEG-2 parameters). It
covers every header and segment word, most significant bit first.

Within a frame the link carries a word in every cycle in which
``link_ready`` is high, and the next frame follows at once when it is ready,
so a saturated link runs at 16 bits a cycle, 1.92 Gb/s.

On an idle link, the first word of frame ``h`` is offered at most 56 cycles
after the capture of the period after the tag that closes heartbeat period
``h``. Once that period is captured, the coder closes the last period of
``h`` in 14 cycles, the pad command reaches the writer through at most 14
FIFO entries ahead of it and the packer, and the descriptor, the framer's
first fetch, the buffer read and the read-out each cross the four lanes'
registers. The 150 MHz speed grade and the single-port derivative take one
cycle more (see their sections).

Clocks, resets and modes
------------------------

============  =========  ==========  ===========================================
Clock         Port       Period      Domain
============  =========  ==========  ===========================================
``core_clk``  core_clk   8.333 ns    everything but the register port's pin side
``reg_clk``   reg_clk    50 ns       register port pins and handshake
============  =========  ==========  ===========================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift`` both clock ports run at 40 ns (25 MHz), ``scan_en`` and
``scan_mode`` are 1, and every flip-flop, spares included, is in one of
eight ``core_clk`` chains or the one ``reg_clk`` chain.

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and release
synchronously, each in its own domain. In ``scan_mode`` both synchronizers
are bypassed.

A core reset clears every core register, configuration included. The link
drops ``link_valid`` at once, so a frame in flight is cut short, and the
first frame after the reset closes period 0. While the core is in reset the
register port holds off every request.

A register port reset clears the port's handshake and holds ``reg_ack``
low. The core keeps running, with its configuration. See the interface
description for the outcome of an access that a reset cuts.

The held request is cleared by the reset, but the held address, write data
and write enable have no reset. They are loaded only when the port takes a
request, so a reset that falls while the core samples them cannot change
them, and a cut write lands whole in its own register or not at all. The
acknowledge synchronizer resets high, so after a reset the port takes no
request until the core has dropped any acknowledge of the old access. An old
access whose return comes after its request fell is withdrawn by the core
and gets no acknowledge.

Test mode is ``scan_mode`` at 1 with ``scan_en`` at 0. It is the capture
state of scan test, in which the tester loads, resets and captures, so it
is a specified state of the block. The reset synchronizers are bypassed
there, and ``core_rst_n`` clears every core flip-flop that has a reset
directly from the pin, in assertion and in release, with no hold by the
synchronizer. A reset pulse that starts and ends between two ``core_clk``
edges is a complete core reset in this mode. The register port's own copy
of the core reset is bypassed as well, so the core reset clears the port's
handshake at once, ``reg_ack`` included, and a request that is still held
after the release is performed then. ``reg_rst_n`` acts on the port in the
same direct way.

After the release the block behaves exactly as after a functional reset,
with the first ``core_clk`` edge that samples ``core_rst_n`` at 1 as the
first cycle after the reset. This holds only if the release meets the
recovery and removal times of the flip-flops in both clock domains, since
nothing retimes it in this mode, and the tester must keep those times.
Flip-flops without a reset are not cleared by it.

Every tap of the core clock drives one clock-gate cell of one kind, with its
test enable on ``scan_en``: a gated and an always-enabled branch in each lane,
one for the framer, and one for the west end.

Floorplan
---------

The die is a 2.5:1 rectangle. The starting utilization is the standard-cell
area at the start of placement (scan flip-flops, clock gates and spares
included, fill excluded) over the core area less the SRAMs, and it is 46%.
The core area is the SRAM area plus the cell area over 0.46, and the die adds
about 10 um on each side for pins.

The cell area sets the outline. Synthesis gives about 53,600 cells with
about 0.96 mm2 of area at four lanes, far above the 30,000 cells and 0.55
mm2 that were first estimated, because each lane's per-channel state, its
codeword FIFO and their slot multiplexers are held in flip-flops. Scan
flip-flops and spares bring the cell area at the start of placement to about
1.21 mm2. The core is therefore the SRAM area (1.205 mm2) plus 1.21 mm2 over
0.46, 3109.0 x 1232.3 um, and the die is 3129.0 x 1252.3 um (3.92 mm2). The
floorplan script derives these figures from the netlist on every run, with
the spares estimated before they are placed.

The lanes are vertical slices, lane 0 at the west. In each slice the two
SRAMs stand rotated at the north edge of the core, their pin edges facing
each other across a channel of about 103 um. Each end gets the width that
its share of the flip-flops needs at the target utilization, at least 50 um
(50.0 um west and 56.6 um east), and the four slices share the rest. The
slice width is then rounded to a whole number of strap pitches, which gives
750.4 um, so each slice holds about 208 um of standard-cell columns beside
its SRAM pair. The channel holds the read-capture flip-flops, the write-data drivers
and their hold-delay cells. Capture, bunch finder, coder and packer fill the
south strip of the slice, with the packer under the mouth of the channel. The
framer and link logic fill the east end. The register port, heartbeat logic
and reset synchronizers fill the west end.

========================  ===========================================
Edge                      Pins
========================  ===========================================
south                     ``core_clk`` and ``core_rst_n`` at the west corner, then ``adc_valid`` and ``adc_data`` with channel 0 at the west
west                      ``hb_strobe``, register port, scan
east                      link
========================  ===========================================

Signals between the lanes and the framer run east-west through the south
strip. Every bus that crosses a slice is registered in it.

Clock structure
---------------

``core_clk`` enters at the southwest corner. A root buffer drives a trunk
that runs east along the south strip on Metal4 and Metal5 with double width
and spacing, buffered about every 500 um, with a tap for each lane's two
branches, for the framer and for the west end. The
taps are padded to arrive within about 100 ps of each other. The budget is
2.2 ns of insertion delay (root 0.2, trunk 1.0, gate 0.35, leaves 0.65)
against the 2.7 ns limit, and 0.35 ns of skew (taps 0.1, gates 0.05, leaves
0.2) over every sink, SRAM clock pins included, against 0.6 ns.
The budget was set for a 2.45 mm core. On the 3.1 mm core the routed tree
measures 2.05 ns of insertion and 0.24 ns of skew at the slow corner (see the
runs table), so the longer trunk stays within the limits.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps run north-south over the whole
core at about 75 um pitch and are the block's supply pins. The rotated SRAMs'
supply pins on Metal4 run east-west, parallel to any Metal5 stripe, so the
straps reach every pin shape through stacked vias instead. The strap pitch
(75.04 um, ten in each slice) repeats in every slice, and the channel width
places a VDD strap on the short ``VDD!`` pins at both pin edges. The straps
are 2.2 um wide. The static drop limit is 3% of
1.08 V, 32 mV on each of VDD and VSS, for the whole path from the chip's
bumps to the cells. The drops of the chip's grid and of this block add, so
the block's grid keeps its own share small and leaves the rest to the
chip. The integration notes give the measured share and what is left.

Spares
------

Spare groups stand on a grid of about 100 um over every standard-cell region.
Every cell's centre lies within 75 um, in a straight line, of a spare cell's
centre. Each group holds two scan flip-flops on a ``core_clk`` leaf and in a
scan chain, and a few gates with tied inputs. All spares together stay under
5% of the cell area.

B revision
----------

The B revision is a metal-only respin of the base layout. Placement and every
layer through Contact stay as taped out, and the changes are wired from spare
cells. It changes three behaviours and nothing else.

Code parameter hold
  The first two differences after each bunch header, Rice codewords or
  escapes, are coded with ``k`` from the current ``A`` and leave ``A``
  unchanged. From the third difference on, ``A`` updates as in the base
  revision. A bunch reopened at a heartbeat counts again from its new
  header. In the coder, the running-sum update enable is gated with
  ``count >= 3``, where the raw sample counts as 1.

Truncated frame
  Frame flag bit 15 is 1 when any lane of the frame is marked truncated
  (any of flag bits 0 to 3). ``FRAMER_STATUS`` bit 15 (``TRUNC_SENT``) is set
  when a frame with flag bit 15 completes, and a write of 1 clears it, as
  for ``MERGED_SENT``.

Short disabled period
  A lane that is disabled for a heartbeat period of one or two sample
  periods behaves as the sections on bunch finding and lane enable
  describe. In the base revision it does not. The lane pushes the empty
  descriptor of the disabled period when it captures the next tagged
  period, before the segment of the enabled period before it, so the framer
  sends that segment's data in the next frame under the disabled period's
  flags. Its bunch finder also clears the flag history of the first period
  after a disabled one before it judges the sample coded with that period,
  so the last sample of an enabled heartbeat period that one disabled
  sample period follows loses its own crossing and those of the three
  samples before it.

The stream does not say which revision sent it, and the first bunch with
three or more differences already decodes differently, so a receiver must be
set for the revision of the chip.

The base revision keeps nearly all that the change needs (see below for
the one register that synthesis removed). The coder holds each open
bunch's sample count beside the running-sum update enable, every segment
descriptor carries its truncation flag to the framer, and frame flag bit 15
and ``FRAMER_STATUS`` bit 15 are reserved and read 0 in the base revision.
The running-sum update enable and the framer's header and status paths keep
at least 1.0 ns of setup slack at the slow corner.

Spare rewiring
~~~~~~~~~~~~~~

``make eco-b-layout`` builds the B layout from the base layout's
``6_final.odb`` in the same build. The script ``eco/b_revision/layout.tcl``
only reconnects pins. It gives each spare gate its inputs and a new output
net, frees the spares' inputs from their tie cells, destroys the wires of
every net whose pins changed and routes those nets again incrementally. The
flow's final report and GDS steps then run on the result as layout variant
``b``. No cell is added, removed or moved.

In each lane the script traces the current slot's bunch count from the
``bunch_count`` flip-flops. Every bit of ``count_now`` exists as the output
of the slot multiplexer, the first net that all eight slots of the bit
reach and whose fan-in holds only those flip-flops and
``u_finder.out_slot``. Two bits of lane 1 come as their complement. The
gate is built as follows:

- ``count >= 3`` is the OR of bits 2 to 12 and of bits 1 and 0 together.
- The new D input of ``mean_update`` is the old one (``proceed``) AND
  ``count >= 3``.

The framer's part is built from these pieces:

- ``frame_truncated`` is the OR of the four lanes' ``seg_trunc`` bits in
  each descriptor slot, selected by ``out_ptr[1:0]`` in three muxes.
- Header flag bit 15. The base netlist has no net for ``word_data[15]``
  itself, only its complement, which feeds both the link register path and
  the CRC. That net is ANDed with the complement of the flags-word select
  AND ``frame_truncated``, and its two loads move to the result.
- ``done_truncated`` is a spare flip-flop loaded at ``done_merged``'s
  enable.
- ``truncated_sent`` is a spare flip-flop set by ``frame_sent`` AND
  ``done_truncated`` and cleared by a write of 1 to bit 15 of
  ``FRAMER_STATUS``. Its read path ORs it into the returned bit 15 on a
  ``FRAMER_STATUS`` read.
- Write data bit 15 reaches the framer through a third spare flip-flop.
  Synthesis left out the last lane's register for that bit
  (``regbus_out[31]`` of lane 3), because the base framer reads only bit 0,
  so the base revision did not keep all that the change needs. The spare
  takes the lane before's register as its input.

The short disabled period takes the same pieces in each lane:

- The closing of a heartbeat period (accept AND ``tag_pending``) is the
  input of the gate in front of ``empty_push`` that is not
  ``current_active``. That flip-flop resets to 1, so it holds the
  complement. The gate's output, the empty closing, stays as it is.
- Five spare flip-flops hold the queue of closings: its length in two bits
  and an empty flag for each of its three entries. The head leaves when it
  is empty or when ``u_writer.desc_push`` pushes its segment. A closing
  joins the queue when its period was enabled or when the queue is not
  empty. The length less the leaving head, the same plus one, and the
  shifted flags come from the flip-flops and the push alone, through OR,
  AND, NAND, NOR and mux gates. The closing comes late from ``adc_valid``,
  so it enters each bit only at its last mux, through at most one AND.
- ``empty_push`` now loads the empty closing while the queue is empty, and
  the head's empty flag while it is not.
- The five flags of the current slot are the outputs of the finder's slot
  multiplexers, traced from the ``flags`` flip-flops as the count bits are.
  The new D input of ``out_in_bunch`` is the old one OR (``fresh`` AND the
  OR of the five flags), which is the OR of the unmasked flags and the
  current comparison.

The lanes' flip-flops stand on leaves of the lane's always-enabled clock
gate, because an empty descriptor can wait while the gated branch is
stopped.

Four nets of the framer are named in the script by the numbers that
synthesis gave them: the flags-word select, the complement of
``word_data[15]``, ``done_merged``'s enable and the ``FRAMER_STATUS``
address decode. They were matched against the RTL by their function. The
script checks the driving cell of each and stops if one differs, which
will happen if the base layout is rebuilt with other names.

The framer's spare flip-flops stand on leaves of the framer's clock gate.
A new load never takes a net past the library's fanout limit of 8. The
script takes a buffered copy with room instead, or buffers the net with a
spare OR gate whose other input is tied low, which then takes over a load
that only the scan shift reads. ``out_ptr[1]`` needed this.

The table gives the spares that run eco-b-1 used. A group is within 150 um
(Manhattan) of the logic that it joins. Wire lengths are the new nets'
half perimeters before routing and their routed lengths.

=========  =====  ==========  ========================  ============  ============
Part       Gates  Flip-flops  Spare groups              Half          Routed
                                                        perimeter
=========  =====  ==========  ========================  ============  ============
Lane 0     14     0           1, 2, 13, 14, 18          1187 um       1204 um
Lane 1     14     0           78, 79, 83, 84, 95, 96    1389 um       1410 um
Lane 2     14     0           154, 159, 160, 171, 172   1101 um       1123 um
Lane 3     14     0           216, 217, 228, 229        1150 um       1188 um
Framer     29     3           99, 109, 114, 115, 118,   3933 um       4021 um
                              125, 126, 130, 131, 272,
                              275, 299
=========  =====  ==========  ========================  ============  ============

The short disabled period reaches up to 400 um instead, since changes 1
and 2 took most of the spares beside each lane's capture and finder. Its
gates stand between ``current_active`` and ``empty_push``, because lane 3's
``empty_push`` lies 500 um west of its capture, among lane 2's. Its parts
take these spares (run eco-b-7). Their new nets were not measured apart
from the others; every net that the B revision touches comes to 111,183 um
of half perimeter before routing.

======  =====  ==========  ================================================
Lane    Gates  Flip-flops  Spare groups
======  =====  ==========  ================================================
0       46     5           18 to 20, 22 to 32, 39 to 43, 45 to 48, 51, 52,
                           266, 267
1       48     5           76, 77, 80 to 82, 85 to 88, 95, 97 to 99, 101
                           to 104, 107, 108, 111, 245, 270 to 274
2       47     5           112, 113, 123 to 125, 127 to 130, 132 to 142,
                           149, 150, 153, 251, 276 to 278
3       49     5           140, 141, 151, 152, 155 to 158, 161 to 164, 172
                           to 176, 184 to 187, 190, 191, 193, 206, 278,
                           280, 281
======  =====  ==========  ================================================

Each lane takes 14 gates, within the estimate of about 20. The framer
takes 29 gates and three flip-flops against the estimate of about 10 gates
and two flip-flops. No net in the base layout holds ``frame_truncated``
outside the flags word, where the flag bits are already gated into the
link word, so the framer builds the flag again from the ``seg_trunc``
flip-flops (15 gates). It also needs the third flip-flop and the buffer
named above.

RTL freeze
----------

The RTL is frozen at commit ``450407d``. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message, and the B revision changes the RTL only through its patches.

The outline is frozen with it. The SRAM area (1,205,201 um2) plus the
start-of-placement cell area of final 11 (1,209,009 um2) over 0.46 gives a
core of 3,833,481 um2, and at 2.5:1 with the 10 um pin margin a die of
3130.8 x 1252.3 um, 3,920,744 um2. The locked limits hold
``die_area_um2`` to this figure as a goal, for the base and the B revision
alike, since B keeps the base outline.

Low-power derivative
--------------------

``bloedite_pkt_lp`` is a full-mask block for the production run, made from
the B revision's RTL so that production chips and B chips send the same
frames. Its ports, pin edges and pin order, modes, port budgets and limits
are the base revision's, and it adds a goal of at most 60 mW on the bench's
workload run at the typical corner. Release 1.0 stays as taped out: the
derivative changes no file that the base and B builds read, and ``make
check-stamps`` holds the base stage stamps to release 1.0's.

Clock gating
  Synthesis turns the enable of every register bank of 4 bits or more into
  a clock gate of the kit's ``sg13g2_slgcp_1``, the cell of the tap gates.
  These gates are inserted by synthesis and are not written in the RTL. The
  width of 4 comes from a trial at 2, 4, 8 and 16 bits
  (``runs/lp_bank_width.rst``). Synthesis splits a bank at the library's
  fanout limit of eight, so the floorplan step joins the gates of one bank
  again, since every gate takes clock power in every cycle. It also puts
  every inferred gate's test enable on ``scan_en``, as the tap gates have
  it, so that shift clocks every flip-flop.

Two gates on every path
  Every sink of ``core_clk`` lies behind two gate cells of one kind: a tap
  gate, then an inferred gate or an always-enabled gate that serves the
  tap's ungated flip-flops, spare flip-flops and SRAM clock pins. The clock
  step copies a tap gate for every patch of up to 32 second gates and a
  second gate for every patch of up to 64 clock pins, and puts each copy in
  the middle of what it drives. Below each gate a buffer beside it drives
  a tree of eight-way buffers, one level for 64 pins. The taps are padded
  first, so that the second gates below every tap see the clock together.
  Each second gate is then padded at its clock input toward the latest
  second gate's mean sink arrival, and a gate short by less than 80 ps
  keeps its time. Spare flip-flops hang on always-enabled leaves.

Timing of the gates
  An inferred gate's enable is timed to the gate's own clock pin, which
  sees the clock before its flip-flops, so the clock-gating setup check
  is part of the functional mode. Its test enable is held at 0 by case
  analysis in the functional mode and at 1 in shift.

Outline
  The outline follows the base revision's rule with the derivative's own
  start-of-placement cell area: 46% starting utilization at 2.5:1, with
  the 10 um pin margin. The slices, channels and ends keep the base
  arrangement, scaled by the floorplan script. The locked die-area goal is
  a ceiling at release 1.0's 3,920,744 um2. The outline is frozen at the
  block's RTL freeze, 3056.48 x 1222.04 um, and a later RTL change keeps
  it, with the starting utilization within 0.5 points of 46% on it. The
  speed grade and the single-port derivative keep theirs in the same way.

Spares
  The spare grid and its limits are the base revision's. The spares within
  150 um of each lane's running-mean enable must hold twice the 14 gates
  that change 1 took in a lane (to revert change 1 and to make one more
  change of its size), and those within 150 um of the framer's header and
  status registers the 29 gates and 3 flip-flops of change 2. ``make
  lp-spare-cover`` counts them.

C revision
----------

``bloedite_pkt_lp_c`` is a metal-only respin of the low-power derivative
(release 1.1) that takes change 1 of the B revision out again. It is a
prepared change and has not been ordered. Change 1 still awaits the
collaboration's beam-test review, no result of that review is known, and
the C revision is to be used only if the review turns change 1 down. It is
a sign-off level of its own with the derivative's limits, the 60 mW power
goal included, and it keeps the derivative's ports, pins, outline,
placement, clock tree and every layer through Contact.

Function
  The C revision behaves as the derivative except for the code parameter,
  which follows every difference as in the base revision. Every difference
  that is coded and sent updates ``A``, the first two of a bunch included.
  In the coder the running-sum update enable is ``proceed`` again, without
  the ``count >= 3`` gate. Change 2 stays as the B revision has it:
  frame flag bit 15 and ``FRAMER_STATUS`` bit 15 (``TRUNC_SENT``). Of the
  registers, only the value that ``ID`` reads changes.

Revision ID
  ``ID`` reads 0x3420 in the C revision (format 3, four lanes, 32
  channels). The base, B and derivative revisions all read 0x1420, although
  B and the derivative code differently from the base. A detector can hold
  derivative chips from the first metal beside C chips from the respin, and
  the two codings can use different parameters from the second difference
  of a bunch on, so a receiver set for the wrong revision decodes wrong
  samples under a good CRC. The C revision therefore reads a value that no
  other revision reads. Format 3 differs from format 1 in bit 13 alone, so
  the change is one spare gate on one read-data bit beside the west end's
  register bank. Format 2 is left unused. The interface description lists
  the value and coding of every revision.

Sources
  ``make lp-c-source`` builds the C tree in ``build/lp_c/src``. It copies
  the B tree that ``make eco-b-source`` builds and applies the patches in
  ``eco/lp_c_revision/`` in name order. ``rtl.patch`` restores
  ``mean_update <= proceed`` in the coder and sets ``ID`` format 3 in the
  west end. ``tests.patch`` carries the changes to the testbench and the
  reference model. ``rtl/``, the B revision's patches and the locked bench
  stay as they are.

Metal change
~~~~~~~~~~~~

``make lp-c-layout`` runs the ECO script ``eco/lp_c_revision/layout.tcl`` on
the derivative's routed database, which ``make lp-final`` rebuilds (from
the mended B tree since release 1.5). The script changes only the wiring,
and finds every object by query:

- In each lane it finds the two-input gate in front of the D input of
  ``mean_update``. Of its inputs, the one whose fan-in reaches the
  ``bunch_count`` flip-flops is the compare and the other is ``proceed``
  or its complement. The D input then takes ``proceed`` from the nearest
  net that carries it with room for one more load, through buffers and
  inverters. Where synthesis left only the complement, a spare inverter
  rebuilds ``proceed``.
- The gate in front of ``mean_update`` and the compare cells that fed only
  it are freed. The script ties every input of each freed cell to the
  nearest spare group's tie-low net, takes its output off its net, and
  lists it apart as unused. The cells stay in place. Only the named spare
  groups count as free spares.
- It finds the ``ID`` address decode by its function, as the net whose
  fan-in is the eight bits of the bus address alone and which reaches the
  read-data D inputs of exactly the bits that 0x1420 sets (5, 10 and 12).
  A spare mux then ORs it into the D input of read-data bit 13.

Clock nets are kept out of the incremental reroute, and the script fails if
the wiring of any clock net differs from the derivative's. The derivative
measured 2.642 ns of insertion delay against 2.7 ns and 135.1 ps of
clock-pin slew against 150 ps (run release-1.1), so a rerouted clock wire
could take either past its limit. No cell is added, moved or resized, and
``make lp-c-compare`` must find the C GDS equal to the derivative's on every
layer through Contact.

In run lp-c-1 synthesis had left ``proceed`` itself in lanes 1 and 2, with
room, so those D inputs moved to it directly. Lanes 0 and 3 had only the
complement and took one spare inverter each. The ``ID`` decode was the
complement of ``address == 0``, and its mux takes the tie-high net of its
group on the other data input. Three spare gates were used in all, and 20
cells were freed and tied, five in each lane (the NOR2 in front of
``mean_update``, a NAND3 and three NOR4 cells of the compare). The shorter path
into ``mean_update`` keeps at least 0.292 ns of hold slack at the fast
corner, so the script has no hold-fix step. A miss there would have to be
fixed with spare gates wired as buffers, because the spare groups hold no
buffer or delay cell. The router was asked for 69
nets and changed four more, none of them a clock net, and the clock wiring
equals the derivative's on all 3,560 clock nets.

150 MHz speed grade
-------------------

``bloedite_pkt_hs`` is the derivative for front ends whose ADCs sample at
12.5 MS/s. The core clock stays twelve times the sample rate, so it runs at
150 MHz, with a period of 6.666 ns (rounded down to the picosecond, so that
the clock is never slower than nominal). The grade is a new full-mask block
with the derivative's function (the B revision's frames and inferred clock
gates), its ports, pin edges and pin order, the same eight SRAMs, the same
scan chains and register port, and the same outline rule. It codes exactly
as the derivative does. It is a sign-off level of its own with the limits of
the derivative at the new period, which add at least 400 MS/s and 2375 Mb/s
from the bench and at most 75 mW on the workload run at the typical corner.
The chip's six serializers run at 400 Mb/s for this grade, so the link's 16
bits at 150 MHz (2.4 Gb/s) still match them.

Clocks
  ``core_clk`` has a period of 6.666 ns in ``func``. ``reg_clk`` stays at
  50 ns, now 7.5 core periods, and both clocks run at 40 ns in ``shift``.
  The port budgets keep their values in nanoseconds, and the scan ports'
  share in ``func`` is a quarter of the core period (1.67 ns). The register
  port's crossings are bounded to one core period.

Revision ID
  ``ID`` reads 0x2420 (format 2, four lanes, 32 channels), so that a
  receiver can tell the grade from the base revision, which reads 0x1420
  and codes differently from the third difference of a bunch on.

Two-cycle SRAM reads
  The SRAM's read port needs 6.45 to 6.86 ns from clock to data at the slow
  corner, over the whole table of its Liberty view, while a cycle leaves
  about 6.1 ns after the setup uncertainty and the derates. A read
  therefore takes two cycles. The framer sends a fetch request at most
  every other cycle. Every reader reads in the cycle its request arrives,
  after the same per-lane delay as in the derivative, keeps its read enable
  low in the next cycle, so that the SRAM's outputs hold, and captures the
  word two edges after the read. The capture flip-flops sit on the SRAM's
  outputs with nothing in front of them. Every lane's round trip from fetch
  request to word on the read-out bus is 12 cycles, one more than in the
  derivative, and it stays fixed, so words of different lanes never meet on
  the bus. A 64-bit word feeds four link cycles, so one fetch in two cycles
  is still twice the drain rate, and the framer's eight credits cover the
  longer round trip. A word counts as read for the fill level when its read
  is issued, so the water marks, truncation and the frames stay as above.
  On an idle link the first word of a frame comes one cycle later than in
  the derivative, at most 57 cycles after the capture named under
  "Frames".

Multicycle path
  The constraints give every path through the SRAM's data outputs two
  cycles for setup and keep the hold check at the launching edge. The
  reader's RTL proves this exception in every bench run with three
  assertions: no read in the cycle after a read, every captured word read
  exactly three cycles before it is marked valid, and no captured word in
  the same cycle as a word passing from the lanes to the west. ``make
  hs-assertion-faults`` plants a reader that captures after one cycle, a
  framer that requests in consecutive cycles and a lane 1 reader without
  its delay, and each must fail the bench at its assertion.

CRC-32 input
  The framer registers each header and segment word as the link takes it
  and runs the CRC-32 update from that register, one cycle behind the link.
  When the CRC words follow the last segment word at once, the framer sends
  that word's update straight to the link. The link stream, the CRC and the
  link's cycle behaviour are as in the derivative.

Sources
  ``make hs-source`` builds the grade's tree in ``build/hs/src``. It writes
  the B tree from ``rtl/`` and the B revision's patches, lays the grade's
  changed modules in ``hs/rtl/`` over it as whole files, and applies
  ``hs/tests.patch``, which changes nothing in the locked bench but the
  expected ``ID``. ``rtl/``, the B and C patches and the derivative's and C
  revision's scripts stay as they are. The changed modules are
  ``buffer_reader`` (two-cycle read), ``framer`` (request spacing and CRC
  input) and ``west_end`` (``ID``). ``make hs-eq-modules`` proves the west
  end equal to the B module with the format field at 2, and the framer
  without its request spacing equal to the B framer. The reader and the
  framer change their cycle behaviour, so the bench holds them on the RTL
  and on the netlists.

Single-port derivative
----------------------

``bloedite_pkt_sp`` is a full-mask block for the production run beside the
low-power derivative. It has the derivative's function (the B revision's
frames and inferred clock gates) at 120 MHz, with a period of 8.333 ns, and
keeps its ports, pin edges and pin order, scan chains, register port and
modes. Each lane's buffer of 512 x 64-bit words is one single-port SRAM
instead of two two-port SRAMs, so the block holds four SRAMs in place of
eight. It is a sign-off level of its own with the derivative's limits, the
throughput goals and the 60 mW power goal included, and the derivative's
die-area goal of 3,736,000 um2 is its ceiling until its RTL freeze.

Revision ID
  ``ID`` reads 0x4420 (format 4, four lanes, 32 channels). The block codes
  as the derivative does, on masks of its own, and no other revision reads
  this value.

SRAM
  Each lane has one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x
  191.34 um) behind the wrapper ``sram_512x64``. Its single port A reads and
  writes whole 64-bit words, and its 348 signal pins lie on one long edge.
  The bit masks are tied on, the BIST inputs are tied inactive and
  ``A_DLY`` is tied to 1, which ties off 207 of those pins. ``A_REN`` is
  high only for a read and stays low on a write. In the kit's model a write
  with ``A_REN`` low leaves ``A_DOUT`` unchanged, so a write in the cycle
  after a read keeps the word read on ``A_DOUT`` for its capture. The kit's
  Liberty view gives 6.31 to 6.73 ns from ``A_CLK`` to ``A_DOUT`` at the
  slow corner, against 6.45 to 6.86 ns for the two-port SRAM. The reader is
  the derivative's. It captures each word one cycle after the read, in
  flip-flops at the SRAM's outputs, and every lane's round trip stays as in
  the derivative.

Buffer port
  The port ``buffer_port`` stands between the lane's writer, its reader and
  the SRAM. A read always wins the cycle, because the read-out bus keeps its
  order only through every lane's fixed round trip, so a read must never
  wait. In every cycle without a read the port writes the oldest queued
  word. The reader's registered read enable selects the SRAM's address,
  either the read address or the address of the oldest queued word, so the
  address pins see one multiplexer after a flip-flop. ``A_MEN`` is high
  for a read and whenever the queue holds a word. The framer sends a fetch
  request at most every other cycle, with the speed grade's spacing, and
  each reader delays its own requests by a fixed number of cycles, so a
  lane's port reads in at most one cycle of two.

Write queue
  A word that the writer accepts from the packer takes the write pointer as
  its address and enters the queue at the edge that ends that cycle. The
  write pointer advances at the same edge, so the word counts as written
  from then on, for ``OCCUPANCY``, for the water marks and for the rule
  that drops a word rather than write over the oldest unread one.
  Truncation and the frames therefore behave as in the derivative. The
  queue holds ``QUEUE_DEPTH`` (2) words, derived below, and writes them in
  the order in which they came.

  A word accepted while 511 words are unread takes the address of the word
  read last. The reader advances the read pointer at the edge that
  registers its read enable, so the writer can accept a word for that
  address at the earliest in the cycle in which the SRAM reads it. The word
  enters the queue at the end of that cycle and is written in a later one,
  after the read of its address.

Segment descriptor
  The writer closes a segment with its pad word, and the end address counts
  that word. The port holds the descriptor until the queue is empty and
  only then sends it toward the framer, so the framer never fetches a word
  that is still queued. By then the queue may also have held the first word
  of the next segment. The descriptor waits at most five cycles (see
  below), so it reaches the framer at most five cycles later than in the
  derivative. On an idle link no read competes with the queue, and the
  descriptor waits one cycle, for the pad word to leave the queue, so the
  first word of a frame comes at most 57 cycles after the capture named
  under "Frames".

Assertions
  The port's RTL asserts that the queue never overflows, that no read
  addresses a queued word, that the SRAM never reads and writes in one
  cycle, and that no segment closes while a descriptor waits.

Clocks
  The SRAM's clock pin, the writer, the port and its queue are on the
  lane's always-enabled branch, beside the reader and its capture
  flip-flops, since reads go on while a lane is stopped and a queued word
  must still reach the SRAM. Capture, bunch finder, coder, FIFO and packer
  stay on the gated branch. The writer takes the packer's output register
  across the two branches. The packer's busy signal includes its output
  flags, so the gated branch clocks once more and clears them, and the
  writer sees each word for exactly one cycle.

  The gated branch's enable includes the port's busy signal, which is high
  while a descriptor waits or a word is queued. A lane that is disabled at
  a heartbeat closes its segment as in the derivative, and its gated
  branch stops only once the queue is empty and the descriptor has gone. A
  core reset clears the queue and a waiting descriptor with the rest of the
  buffer state.

Queue depth
~~~~~~~~~~~

The queue must hold the words that the packer delivers while reads keep
the port busy. Two rates bound it.

The packer takes one codeword of at most 24 bits a cycle and starts from a
fill position of at most 63, so in n cycles it completes at most
``floor((63 + 24n)/64)`` words from codewords. A heartbeat's pad command
completes one more word, so at most ``floor((63 + 24n)/64) + 1`` words
complete in n cycles, and never more than one in a cycle. Heartbeats are at
least 768 cycles apart, and over a window long enough to hold two pads the
writes outpace the packer by far. Reads take at most one cycle in two.

Let the queue hold q words at the start of a cycle. A word enters at the
end of the cycle in which the writer accepts it, and every cycle without a
read writes the oldest queued word, so the next cycle starts with q words,
less one for a write, plus one for an accepted word. Take cycle a as the
last one that starts with the queue empty, and count over the n cycles
from a. Cycle a writes nothing, and each of the n - 1 cycles after it
starts with a word queued, so each of them that does not read writes one.
At most ``ceil((n - 1)/2)`` of them read, so at least ``floor((n - 1)/2)``
words are written, and cycle a + n starts with at most
``min(n, floor((63 + 24n)/64) + 1) - floor((n - 1)/2)`` words queued.

====  ==================  =================  ================
n     Accepted, at most   Written, at least  Queued, at most
====  ==================  =================  ================
1     1                   0                  1
2     2                   0                  2
3     3                   1                  2
4     3                   1                  2
5     3                   2                  1
6     4                   2                  2
7     4                   3                  1
8     4                   3                  1
====  ==================  =================  ================

From n = 8 on the bound stays below ``3 - n/8``, so it is at most 1. The
queue therefore never starts a cycle with more than two words, and
``QUEUE_DEPTH`` is 2.

Two words are reached. In the cycles below, a word completes in the cycle
in which the packer's second stage builds it, and the writer accepts it
one cycle later from the packer's output register. Word A completes in
cycle c, a heartbeat pads word B in c+1, and words C and D complete in c+4
and c+7, four words in eight cycles. The port reads in c, c+2, c+4 and
c+6.

=====  =============  ========  =======  ====================
Cycle  Completes      Accepted  Port     Queued at the start
=====  =============  ========  =======  ====================
c      A                        read     0
c+1    B (pad)        A         idle     0
c+2                   B         read     1
c+3                             write A  2
c+4    C                        read     1
c+5                   C         write B  1
c+6                             read     1
c+7    D                        write C  1
c+8                   D         idle     0
=====  =============  ========  =======  ====================

The queue holds two words at the start of c+3, and from c+2 to c+7 the port
reads or writes in every cycle. A one-word queue has no room for B in c+2,
where A still waits behind the read.

The segment closes with B in c+2. B is written in c+5, but C entered the
queue in the same cycle, so the queue is first empty at the start of c+8,
and the descriptor waits five cycles, c+3 to c+7, before it goes to the
framer in c+8. No descriptor waits longer. At most two words are queued
when a segment closes, the pad word included, and with a read in every
other cycle both are written within three cycles. After a pad the packer's
fill position is 0, so its next word is accepted three cycles after the pad
word at the earliest and is written at most two cycles later, and the word
after it comes six cycles after the pad word at the earliest, in a cycle
that starts with the queue empty.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The outline follows the derivative's rule with the block's own cell area:
46% starting utilization at 2.5:1 and the 10 um pin margin. On the trial
netlist of 46,497 cells the core is 2795.5 x 1107.5 um and the die 2815.5 x
1127.5 um (3.17 mm2, 15% less than the derivative's 3.74 mm2). That outline
is frozen with the block's RTL.

Each lane's SRAM stands rotated at the north edge of its slice, 191 um wide
and 784 um tall. Lanes 0 and 1, and lanes 2 and 3, stand their SRAMs back to
back across one keep-out of 10 um, each pin edge facing its own lane's
logic. The strip under the SRAMs is 303 um tall, so the lane's logic fills
the slice beside the SRAM as well as the strip. Capture and bunch finder lie
in the strip over the lane's ADC pins, the coder above them, and the port,
its queue and the read-capture flip-flops in a column along the pin edge,
with the packer and codeword FIFO beside the SRAM. The register port,
heartbeat logic and register reset synchronizer stand in the west end and
the framer and link logic in the east end, each end as wide as its share of
the cells needs (50.0 and 167.4 um). The core reset synchronizer has no
place of its own, so that its tree can reach every lane. The slices share
the rest (644.4 um each), rounded to the strap pitch.

The TopMetal1 straps repeat every two slices. Their pitch (71.60 um) puts a
VDD strap 17.3 um into the 38.8 um deep ``VDD!`` pins at all four pin
edges, and the other straps cross the SRAMs' Metal4 supply pins.

The clock structure is the derivative's, balanced at the flip-flops through
both gate levels, with one SRAM clock pin a lane. The trunk is about 240 um
shorter than the derivative's, but each tap's copies of its gate stand in
the middle of the logic that they drive, so the gated branch climbs up to
1.1 mm from the trunk, about 0.6 mm more than in the derivative. The budget
takes the derivative's measured 2.64 ns, less 0.08 ns for the trunk and plus
0.10 ns for the climb, which gives 2.66 ns of insertion against the 2.7 ns
limit, and keeps the derivative's skew budget of 0.4 ns against 0.6 ns.
