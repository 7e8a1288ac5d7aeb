Bloedite-PKT interface
======================

This is what you see at the ports and registers of ``bloedite_pkt``. The
behaviour behind it is in the specification. Every input is sampled at the
rising edge of its clock, and every output changes just after one.

Ports
-----

=================  =====  ======  ========  ======================================================
Port               Dir    Width   Clock     Use
=================  =====  ======  ========  ======================================================
``core_clk``       in     1       ..        core clock, 120 MHz
``core_rst_n``     in     1       ..        core reset, active low, asynchronous assertion
``adc_data``       in     320     core      channel ``c`` in bits ``10c+9`` to ``10c``
``adc_valid``      in     1       core      all 32 samples are new in this cycle
``hb_strobe``      in     1       core      a rising edge is a heartbeat
``reg_clk``        in     1       ..        register port clock, 20 MHz
``reg_rst_n``      in     1       ..        register port reset, active low, asynchronous assertion
``reg_req``        in     1       reg       access request, four-phase
``reg_we``         in     1       reg       1 for a write
``reg_addr``       in     8       reg       register address
``reg_wdata``      in     16      reg       write data
``reg_ack``        out    1       reg       access done
``reg_rdata``      out    16      reg       read data, valid while ``reg_ack`` is 1
``link_data``      out    16      core      link word
``link_valid``     out    1       core      ``link_data`` holds a word
``link_last``      out    1       core      the word is the last of a frame
``link_ready``     in     1       core      the receiver takes the word
``scan_en``        in     1       ..        scan shift enable, 0 in ``func``
``scan_mode``      in     1       ..        scan test mode, 0 in ``func``
``scan_in``        in     9       ..        chain inputs, chain 8 on ``reg_clk``
``scan_out``       out    9       ..        chain outputs
=================  =====  ======  ========  ======================================================

In ``func`` mode, ``scan_en`` and ``scan_mode`` must be 0 and ``scan_in`` is
ignored.

Both resets are released through two flip-flops of their own clock. If edge
``k`` is the first rising edge of ``core_clk`` that samples ``core_rst_n`` at
1, the core samples its inputs from edge ``k + 2`` on, and that is the first
cycle after the core reset ends. The same holds for ``reg_rst_n`` and
``reg_clk``. The register port sees ``core_rst_n`` through two ``reg_clk``
flip-flops of its own, and its acknowledge synchronizer then needs two more
edges, so it takes no request before the fifth ``reg_clk`` edge after
``core_rst_n`` rises (the third in test mode).

In test mode (``scan_mode`` 1, ``scan_en`` 0) both synchronizers are
bypassed, and edge ``k`` is itself the first cycle after the core reset
ends. A core reset pulse that starts and ends between two edges is then a
complete reset, ``reg_ack`` falls as soon as ``core_rst_n`` falls, and the
release must meet the flip-flops' recovery and removal times at both
clocks. Change ``scan_mode`` only while each reset input agrees with its
synchronizer, that is while the reset is asserted or once two edges of its
clock have sampled the release. At any other time the switch can make a
reset edge or cut the hold short.

Input timing is 3.0 ns after the core clock edge for ``adc_data`` and
``adc_valid``, 4.5 ns for ``hb_strobe`` and 3.7 ns for ``link_ready``. The link
outputs are valid 3.7 ns before the next edge. The register port allows 20 ns
each way on ``reg_clk``.

ADC input
---------

Drive ``adc_valid`` high for one cycle in each sample period, normally every
twelfth cycle, with the 32 new samples on ``adc_data`` in the same cycle. An
``adc_valid`` that comes fewer than 12 cycles after the last accepted one is
ignored and sets ``STATUS.ADC_EARLY``. A later one is accepted whenever it
comes. ``adc_valid`` is ignored while the core is in reset, and one in the
first cycle after the reset ends (edge ``k + 2`` above) is accepted as period
0.

A period is coded once two further periods have been accepted, so keep
``adc_valid`` running for two periods after the last one you need.

Heartbeat
---------

A rising edge of ``hb_strobe`` is a heartbeat. If the edge is sampled at core
clock edge ``n`` and the heartbeat is accepted, the first sample period whose
``adc_valid`` is accepted at edge ``n + 6`` or later is the first of the new
heartbeat period. Heartbeats closer than 768 cycles to the last accepted one,
while three closed periods are waiting for the link, or before any sample
period has started since the last accepted one, are merged as the
specification describes. A heartbeat during truncation is accepted by the
same rule, and its marker is written.

The core needs a low sample of ``hb_strobe`` after the reset, so a strobe
that is high at edge ``k + 2`` (``k`` in test mode) is no heartbeat, whether
it rose then or earlier.

Link
----

A word is transferred at each rising edge of ``core_clk`` at which both
``link_valid`` and ``link_ready`` are 1. While ``link_valid`` is 1 and
``link_ready`` is 0, ``link_data`` and ``link_last`` hold still. ``link_ready``
may fall in any cycle, ``link_last`` included, and the word then waits. The
block never withdraws a word once it has offered it, except at a core reset,
which drops ``link_valid`` at once and cuts the frame. ``link_valid`` is 0
during the core reset.

Hold ``link_ready`` low for at most 12,283 cycles in any 20,475, so that a
waiting frame completes in time. Heartbeats merge while three closed periods
wait, and a longer hold stretches a heartbeat period past the 2048 sample
periods that the time field allows. The specification derives these
figures in its section "Heartbeats".

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

#. Set ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raise ``reg_req`` in the
   same cycle or later.
#. Hold them until ``reg_ack`` is 1. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is 1.
#. Lower ``reg_req``. ``reg_ack`` falls at the first edge that samples
   ``reg_req`` at 0.
#. Raise ``reg_req`` again for the next access only after ``reg_ack`` is 0.

The port captures the address and data when it takes the request, so they
may change once ``reg_ack`` is 1. An access takes at most 7 ``reg_clk``
cycles from the first edge that samples ``reg_req`` at 1 to the edge that
sets ``reg_ack``, and so does the first access after a register reset. The
last 5 of them (4 in the speed grade) follow the edge at which the port
takes the request. The port takes it at once unless the last access's
handshake is still clearing inside it, or its acknowledge synchronizer after
a reset.

After a core reset the port takes no request before the fifth ``reg_clk``
edge after ``core_rst_n`` rises (the third in test mode). A request that it
sees earlier is taken at that edge and acknowledged 5 cycles later (4 in
the speed grade).

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ============================================================
Event                                      Outcome
=========================================  ============================================================
``reg_req`` high during a register reset   ignored; ``reg_ack`` stays 0
``reg_req`` high during a core reset       held off; the access is performed once the core is out of reset
register reset during an access            the access ends; a write takes effect whole or not at all, no other register changes; ``reg_ack`` is 0
core reset during an access                the core's registers clear; if ``reg_req`` is still 1 at the fifth ``reg_clk`` edge after ``core_rst_n`` rises (the third in test mode), the access is performed then and acknowledged; lowered earlier, it is not performed, ``reg_ack`` stays 0 and the register keeps its reset value
core reset during an access in test mode   as above, and ``reg_ack`` falls at once if it was 1
request in the first cycle after a reset   accepted; it waits, if need be, until the last access's handshake has cleared inside the port, and after a core reset until the fifth ``reg_clk`` edge after ``core_rst_n`` rises (the third in test mode)
=========================================  ============================================================

No access is lost without ``reg_ack`` staying 0, and no ``reg_ack`` comes for
an access that was not performed.

Registers
---------

Addresses are 8 bits and data 16 bits. Bits not listed read 0 and ignore
writes. Reads of unlisted addresses return 0, and writes to them are ignored,
but both are acknowledged. Sticky bits are set by the hardware and cleared by
writing 1 to them. When the hardware sets a sticky bit in the same cycle as a
write clears it, the bit stays set.

=========  ==================  ======  =========  =============================================
Address    Name                Access  Reset      Content
=========  ==================  ======  =========  =============================================
0x00       ``ID``              RO      see below  [15:12] format, [11:8] ``N_LANES``, [7:0] channels
0x01       ``CTRL``            RW      0x000F     [3:0] ``LANE_ENABLE``, one bit per lane
0x02       ``STATUS``          W1C     0x0000     [0] ``ADC_EARLY``, [1] ``HB_MERGED``
0x03       ``HB_COUNT``        RO      0x0000     heartbeats seen, modulo 65536
0x10+L     ``LANE_STATUS[L]``  mixed   0x0000     [9:0] ``OCCUPANCY`` RO, [13] ``TRUNCATING`` RO, [14] ``OVERFLOW`` W1C, [15] ``TRUNCATED`` W1C
0x20       ``FRAMER_STATUS``   W1C     0x0000     [0] ``MERGED_SENT``, [15] ``TRUNC_SENT`` (reserved in the base revision)
0x21       ``FRAME_COUNT``     RO      0x0000     frames completed on the link, modulo 65536
0x40+c     ``PEDESTAL[c]``     RW      0x0000     [9:0] pedestal of channel ``c``, 0 to 31
0x60+c     ``THRESHOLD[c]``    RW      0x03FF     [9:0] threshold of channel ``c``, 0 to 31
=========  ==================  ======  =========  =============================================

``OCCUPANCY`` is the number of buffer words written and not yet read.
In the single-port derivative a word counts as written from the moment it
enters the write queue in front of the SRAM, so ``OCCUPANCY`` includes the
queued words.
``TRUNCATING`` is 1 while the lane is truncating. A disabled lane keeps
``TRUNCATING`` at its last value until the first sample period after it is
enabled again. ``TRUNCATED`` is set when
the lane writes an end marker with trunc 1. ``OVERFLOW`` is set if a word
was dropped because the buffer was full, which the water marks prevent.
``MERGED_SENT`` is set when a frame with the merged flag completes.
``TRUNC_SENT`` is set when a frame with flag bit 15 completes. In the base
revision bit 15 is reserved and reads 0.
``FRAME_COUNT`` counts frames whose last word was transferred.

The reset value of ``THRESHOLD`` keeps every channel below threshold until
you set it.

Revision ID
~~~~~~~~~~~

``ID`` holds a constant for each revision. The lane and channel fields read
4 and 32 in every revision. The format field reads 2 in the 150 MHz speed
grade, 3 in the C revision, 4 in the single-port derivative, and 1 in the
others.

===========  ======  ==================================  ======================================
Revision     ID      Code parameter                      Flag bit 15 and ``TRUNC_SENT``
===========  ======  ==================================  ======================================
base         0x1420  follows every difference            reserved, read 0
B            0x1420  held for the first two differences  any lane truncated, sticky status bit
derivative   0x1420  held for the first two differences  any lane truncated, sticky status bit
C            0x3420  follows every difference            any lane truncated, sticky status bit
speed grade  0x2420  held for the first two differences  any lane truncated, sticky status bit
single-port  0x4420  held for the first two differences  any lane truncated, sticky status bit
===========  ======  ==================================  ======================================

The C revision is a prepared metal respin of the derivative, to be made
only if the collaboration's beam-test review turns down the held parameter.
The speed grade codes as the derivative does, on its own masks, at a core
clock of 150 MHz. The single-port derivative codes as the derivative does,
on its own masks, with one single-port SRAM per lane.

Base, B and derivative chips read the same ``ID``, although B and the
derivative code differently from the base. This is a known limitation, as
their masks through Contact are fixed, and you must know by other means
which of the three a chip is before you decode its frames.

In the base revision, a lane that is disabled for a heartbeat period of one
or two sample periods can send the data of the enabled period before it in
the next frame, under the disabled period's flags, and can drop the last
samples of that enabled period. Base chips must therefore keep such lanes
enabled or keep ``adc_valid`` regular across the change. The specification
describes both faults in its section "B revision". Every later revision is
free of them.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================================================  ===================================================================================
Case                                                                       Outcome
=========================================================================  ===================================================================================
``CTRL`` write in the cycle of an accepted heartbeat                       the old value applies to the new heartbeat period
``PEDESTAL`` or ``THRESHOLD`` write while the channel codes                the new value applies from the next slot of that channel after the write
sticky bit set by hardware in the cycle of a clearing write                the bit stays 1
``STATUS`` read in the cycle that a bit is set                             the read may show either value; the bit stays 1
heartbeat during truncation                                                accepted by the usual rule; its marker is written
heartbeat during a lane-enable change                                      the value in ``CTRL`` at the accepted heartbeat applies
``adc_valid`` during the core reset                                        ignored
``adc_valid`` in the first cycle after the core reset                      accepted as period 0
``link_ready`` falling on ``link_last``                                    the last word waits, and the frame completes when it is taken
heartbeat within 5 cycles after a frame's last word is transferred         the frame still counts as waiting for the merge rule
heartbeat sampled in the cycle of an accepted ``adc_valid``                that sample period counts for the rule on empty periods; one a cycle later does not
heartbeat merged after an accepted one, before that one's tagged period    the frame of the period that the accepted heartbeat opens carries the merged flag
=========================================================================  ===================================================================================
