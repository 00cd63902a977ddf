====================
fbrx_align interface
====================

The block takes two sample streams and gives one, all on the core clock ``clk``. Software reaches the registers
and the capture memory through an AXI4-Lite slave on the bus clock ``s_axil_aclk``, which is ``clk`` divided by two
at the chip clock root. The scan ports are used in test mode only.


Ports
=====

A budget is the input or output delay outside the block, against the rising edge of the listed clock. The minimum
input and output delay is 0 ns for every port, so hold is checked with data changing right at the edge.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 13 12 34

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - 1
     - in
     -
     - north, centre
     - 8.695 ns in function, 20 ns in test
   * - ``rst_n``
     - 1
     - in
     - none
     - north, centre
     - asynchronous, synchronized inside. Both resets are held inactive during shift. In capture they change
       only while ``clk`` is held low, at least one full period (20 ns) before its next rising edge.
   * - ``s_axis_ref_tdata``
     - 32
     - in
     - ``clk``
     - west
     - input 3.1 ns
   * - ``s_axis_ref_tvalid``
     - 1
     - in
     - ``clk``
     - west
     - input 3.1 ns
   * - ``s_axis_obs_tdata``
     - 32
     - in
     - ``clk``
     - south
     - input 4.35 ns
   * - ``s_axis_obs_tvalid``
     - 1
     - in
     - ``clk``
     - south
     - input 4.35 ns
   * - ``m_axis_pair_tdata``
     - 64
     - out
     - ``clk``
     - east
     - output 3.9 ns
   * - ``m_axis_pair_tvalid``
     - 1
     - out
     - ``clk``
     - east
     - output 3.9 ns
   * - ``m_axis_pair_tlast``
     - 1
     - out
     - ``clk``
     - east
     - output 3.9 ns
   * - ``s_axil_aclk``
     - 1
     - in
     -
     - north, east of centre
     - 17.39 ns, 0.1 to 0.6 ns behind ``clk``
   * - ``s_axil_aresetn``
     - 1
     - in
     - none
     - north, east of centre
     - asynchronous, synchronized inside. Both resets are held inactive during shift. In capture they change
       only while ``clk`` is held low, at least one full period (20 ns) before its next rising edge.
   * - ``s_axil_awaddr``
     - 16
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_awvalid``
     - 1
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_awready``
     - 1
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_wdata``
     - 32
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_wvalid``
     - 1
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_wready``
     - 1
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_bresp``
     - 2
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_bvalid``
     - 1
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_bready``
     - 1
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_araddr``
     - 16
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_arvalid``
     - 1
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``s_axil_arready``
     - 1
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_rdata``
     - 32
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_rresp``
     - 2
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_rvalid``
     - 1
     - out
     - ``s_axil_aclk``
     - north, east of centre
     - output 8.7 ns
   * - ``s_axil_rready``
     - 1
     - in
     - ``s_axil_aclk``
     - north, east of centre
     - input 8.7 ns
   * - ``test_mode``
     - 1
     - in
     - none
     - north, west of centre
     - static within each mode
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk`` at ``clk``
     - north, west of centre
     - input 10 ns, changes only while ``clk`` is held low
   * - ``scan_in``
     - 12
     - in
     - ``scan_clk`` at ``clk``
     - north, west of centre
     - input 10 ns
   * - ``scan_out``
     - 12
     - out
     - ``scan_clk`` at ``clk``
     - north, west of centre
     - output 10 ns, low outside test mode

The scan port delays count from the scan clock at the ``clk`` port, not from the delayed group clocks. The AXI4-Lite
slave has no AWPROT and ARPROT inputs, and no stream has TREADY.


Streams
=======

Both input streams are sampled in every core cycle while ``RUN`` is 1 and the core is out of reset. A cycle without
``tvalid`` enters the datapath as a zero sample, sets the sticky REF_GAP or OBS_GAP bit and loads the hold-off
counter. The two paths therefore never slip against each other, and the sample rate is always the core clock.
While ``RUN`` is 0 or the core is in reset the inputs are ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stream
     - Word
   * - ``s_axis_ref``
     - I in [15:0], Q in [31:16], 16-bit two's complement
   * - ``s_axis_obs``
     - I in [13:0], Q in [29:16], 14-bit two's complement. Bits [15:14] and [31:30] are ignored.
   * - ``m_axis_pair``
     - reference word in [31:0], observation word in [63:32], each with I in its lower half

``m_axis_pair_tvalid`` is high for one cycle per captured pair and ``m_axis_pair_tlast`` marks the last pair of
each capture (see Registers). Pairs leave in capture order, two cycles after the cycle in which the pair is formed.
There is no backpressure, so the receiver must accept every beat. ``m_axis_pair_tdata`` holds its last value
while ``tvalid`` is low and resets to 0. While the core is in reset ``m_axis_pair_tvalid`` is 0.


AXI4-Lite
=========

The slave handles one transfer at a time, so responses come in the order of the transfers. It holds at most one
write address, one write data word and one read address. Each READY falls when its channel is taken and rises
again at the edge that completes that transfer's response handshake. The address and data halves of a write may arrive in either order or
together. When a complete write (both halves) and a read are pending together, the write goes first. When only one
half of a write has arrived, a pending read goes first and the write follows once its other half arrives. Bits
[1:0] of the address are ignored.

A transfer reaches the core through a handshake. The core performs a register access in a single core cycle and
answers in the next, so a write has taken effect when its response is given, and read data is the value in the
cycle of the access. A capture-memory read that finds its bank free is answered six core cycles later than a
register access, and one that returns the kept observation half three cycles later. A read of a bank that is being
written waits as well (see Capture memory).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Address
     - Access
     - Response
   * - 0x0000 to 0x00FF
     - read, write
     - OKAY. An unmapped address reads 0 and ignores writes.
   * - 0x0100 to 0x7FFF
     - read, write
     - SLVERR, no effect
   * - 0x8000 to 0xFFFF
     - read
     - OKAY, capture memory
   * - 0x8000 to 0xFFFF
     - write
     - SLVERR, no effect

Only two response codes are used, OKAY (0b00) and SLVERR (0b10). Read data is 0 with every SLVERR.

The core reset closes the slave before it takes effect. The bus side sees the synchronized ``rst_n`` at a bus edge
and drops AWREADY, WREADY and ARREADY right after that edge, and the core reset takes effect at the next core edge.
If ``rst_n`` is first sampled low at core edge t, that is core edge t + 3 when t is a bus edge and t + 4
otherwise. The core leaves reset at core edge t' + 2 if ``rst_n`` is first sampled high at t', and never before it
has been in reset for one core cycle. A channel can therefore be taken at the bus edge just before the reset at the latest. Every transfer
that the slave holds whole (read address, or both halves of a write) without having raised its BVALID or RVALID
when the core reset takes effect is cancelled. It ends with SLVERR and read data 0 and has no effect, also if its
turn comes after the reset has ended. With the reset at core edge E, the first cancelled transfer raises its VALID
at bus edge E + 1, unless a transfer answered before the reset still waits for its response handshake. Each further
one raises its VALID at the bus edge after the response handshake of the one ahead. The readies rise again once the
bus side sees the core out of reset.


Registers
=========

Byte strobes are honoured on every writable field. A byte whose strobe is low keeps its value, and W1C bits or
CAPTURE_START in it are not acted on. A CAPTURE_LENGTH write, for example, changes BANKS only with strobe 0 set.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 17 8 12 30

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     -
     - RO
     - 0x46425831
     - block identifier ("FBX1")
   * - 0x004
     - CTRL
     - [0]
     - RUN
     - RW
     - 0
     - datapath runs, clock gates open
   * -
     -
     - [1]
     - DELAY_ADAPT
     - RW
     - 0
     - delay loop filter updates
   * -
     -
     - [2]
     - GAIN_ADAPT
     - RW
     - 0
     - LMS updates the gain
   * -
     -
     - [3]
     - EQ_ADAPT
     - RW
     - 0
     - LMS updates the taps other than the centre tap
   * -
     -
     - [4]
     - CONTINUOUS
     - RW
     - 0
     - re-arm at the end of each capture
   * -
     -
     - [5]
     - ADAPT_HOLD
     - RW
     - 0
     - hold the delay, gain and tap loops for a capture armed while set (release 1.5)
   * -
     -
     - [8]
     - CAPTURE_START
     - W1, reads 0
     - 0
     - writing 1 arms a capture
   * - 0x008
     - STATUS
     - [0]
     - REF_GAP
     - W1C
     - 0
     - an invalid reference beat was taken
   * -
     -
     - [1]
     - OBS_GAP
     - W1C
     - 0
     - an invalid observation beat was taken
   * -
     -
     - [2]
     - RANGE
     - W1C
     - 0
     - the delay split clamped ``W - D`` to [-1, 2)
   * -
     -
     - [3]
     - CAPTURE_DONE
     - W1C
     - 0
     - the last pair of a capture was taken
   * -
     -
     - [8]
     - HOLDOFF
     - RO
     - 0
     - the hold-off counter is not 0
   * -
     -
     - [9]
     - ARMED
     - RO
     - 0
     - a capture is armed and waits for pair 0
   * -
     -
     - [10]
     - CAPTURING
     - RO
     - 0
     - a capture is in progress
   * - 0x00C
     - DELAY
     - [23:0]
     - W
     - RW
     - 0x100000
     - delay word, 10.14 unsigned, loop delay ``L = W + 1`` samples
   * - 0x010
     - DELAY_APPLIED
     - [9:0]
     - D
     - RO
     - 64
     - integer delay of the ring
   * -
     -
     - [17:16]
     - s
     - RO
     - 1
     - Farrow window offset
   * -
     -
     - [29:20]
     - mu
     - RO
     - 0
     - Farrow fraction, ``mu / 1024`` sample
   * - 0x014
     - LOOP_GAINS
     - [3:0]
     - KP
     - RW
     - 8
     - proportional shift of the delay loop
   * -
     -
     - [7:4]
     - KI
     - RW
     - 12
     - integral shift of the delay loop
   * -
     -
     - [11:8]
     - GAIN_STEP
     - RW
     - 10
     - LMS step shift for the gain, lowest value in the table below
   * -
     -
     - [15:12]
     - EQ_STEP
     - RW
     - 12
     - LMS step shift for the taps, lowest value below
   * - 0x018
     - GAIN
     - [15:0]
     - I
     - RW
     - 0x4000
     - complex gain, Q2.14, the observation's gain and phase
   * -
     -
     - [31:16]
     - Q
     - RW
     - 0
     -
   * - 0x01C
     - TED
     - [31:0]
     -
     - RO
     - 0
     - timing detector output, sign-extended from 20 bits
   * - 0x020 + 4k
     - EQ_COEF_k
     - [15:0]
     - I
     - RW
     - 0x4000 for k = mc, else 0
     - tap k, Q2.14, for k < TAPS (k = 0 and 1), never adapted for k = mc
   * -
     -
     - [31:16]
     - Q
     - RW
     - 0
     -
   * - 0x030
     - CAPTURE
     - [12:0]
     - pairs
     - RO
     - 0
     - pairs taken by the current capture, 1 at pair 0 and 512 * (BANKS + 1) at its last pair, held until the
       next pair 0
   * -
     -
     - [31:16]
     - captures
     - RO
     - 0
     - captures completed, modulo 65,536
   * - 0x034
     - HOLDOFF
     - [10:0]
     - HO
     - RO
     - 0
     - hold-off count, held while ``RUN`` is 0
   * - 0x038
     - CAPTURE_LENGTH
     - [2:0]
     - BANKS
     - RW
     - 7
     - capture length in banks of 512 pairs, 512 * (BANKS + 1) pairs from bank 0 upward

A sticky bit reads 1 from the second core cycle after its event's cycle: the invalid beat at the port, the split
that clamps, or the last pair.

After reset DELAY_APPLIED reads 0x00010040 (D = 64, s = 1, mu = 0), LOOP_GAINS 0x0000CAC8 and GAIN 0x00004000.
``TAPS`` is 2, so the centre tap ``mc`` is 0. EQ_COEF_0 reads 0x00004000 and EQ_COEF_1 reads 0. EQ_COEF_2 and
EQ_COEF_3 read 0 and ignore writes.

A DELAY write sets ``W`` and the loop filter's accumulator and nothing else. ``D`` follows by the step rule of the
delay split (*fbrx_align specification*, Delay split), which runs only while ``RUN`` is 1. Outside a capture, if
``W - D`` has left [-0.5, 1.5), ``D`` steps to ``floor(W)`` in the core cycle after the write, clamped to 1 to
1,023, and the step loads the hold-off counter. During a capture ``D`` stays, the Farrow follows within [-1, 2) and
RANGE is set beyond that. The step then comes in the cycle after the capture's last pair. DELAY_APPLIED shows the
new split from the second core cycle after the write, and while ``RUN`` is 0 it keeps showing the old one.

The delay loop pulls in from within about one sample of the loop delay, so software writes DELAY to within a sample
of ``L - 1`` before it sets DELAY_ADAPT, for example from a capture's correlation.

Any value of DELAY is safe for the datapath. A value below 0.5 (0x002000) leaves ``W - D`` below -0.5 with ``D``
already at its clamp of 1, so no step follows and none is requested, and an armed capture starts as usual. With
DELAY_ADAPT set, the loop filter lifts ``W`` to at least 1.0 at its first update.

The delay loop locks to the envelope of the signal (*fbrx_align specification*, Timing detector). It needs a
reference whose power varies over a few samples, as a modulated or multi-tone signal does. A lone tone or any
constant-envelope reference gives the detector nothing to lock to, and ``W`` then holds where it is. The loop does
not depend on the phase left on the gain output or on where the signal lies in the band, so DELAY_ADAPT can be set
on its own, before, together with or after GAIN_ADAPT and EQ_ADAPT.

For 40 tones across +-10 MHz at -10 dBFS on both paths, ``TED`` is about -3,600 per sample of error near lock, and
it keeps the right sign out to about six samples. A reference whose envelope fills more of the band narrows that
towards the one sample that software allows for. The slope scales with the product of the two signal powers, so 6 dB less on
both paths gives a sixteenth of it, and the time constants below grow by the same factor. Near lock the loop
settles with a time constant of ``2^(22+KI) / 3,600`` cycles at that level:

.. list-table::
   :header-rows: 1

   * - KI
     - Time constant
     - At 115 MHz
   * - 12 (reset)
     - 4.8 million cycles
     - 42 ms
   * - 9
     - 600,000 cycles
     - 5.2 ms
   * - 6
     - 75,000 cycles
     - 0.65 ms
   * - 3
     - 9,300 cycles
     - 81 us

KP adds ``TED * 2^-(22+KP)`` sample to ``W`` directly. At the reset KP of 8 that is below 0.001 sample, and at KP 0
it leaves about +-0.03 sample of jitter on ``W`` with six tones at that level. Both shifts round to nearest.

GAIN holds the gain and phase that turn the observation into the reference. The centre tap EQ_COEF_mc is never
adapted and keeps the value last written to it (1.0 after reset). With EQ_ADAPT set the other taps adapt and take
the shape of the observation around the centre tap, so their values are relative to it. Where the signal fills only
part of the band, the taps beside the centre (at ``TAPS = 2`` the one older tap) can also take a share of the
in-band gain, and GAIN then differs from the observation's gain by that share. Software adapts gain and phase with
GAIN_ADAPT and normally leaves the centre tap at 1.0. A centre tap written to another value scales and turns the
path, and the adapted GAIN then divides by it. GAIN converges from any written value at any phase of the centre
tap, for a centre tap magnitude of 0.5 to 2 and within the step limits below. The optimum GAIN must lie within the
Q2.14 range.

A GAIN or EQ_COEF_k write sets the coefficient and its LMS accumulator, and adaptation continues from the written
value. A write to DELAY, GAIN or EQ_COEF_k reloads the accumulator from the register's new value even where no byte
strobe is set, which clears the accumulator bits below the register. The split-stage values of ``D``, ``s`` and
``mu`` are shown in DELAY_APPLIED.

A step shift below the lowest value in the table can make the gain and tap loops oscillate or run away. For
GAIN_STEP the limit depends on the level of the observation at the Farrow output, where it has the reference's
scale (four times the 14-bit observation), and on the magnitude of the centre tap. For EQ_STEP it depends on the
level of the gain stage's output, which is the reference's level at ``|c_mc|`` = 1 and rises by
``20 log10(1 / |c_mc|)`` dB for a smaller centre tap. Levels are given below a full-scale constant envelope
(``I^2 + Q^2 = 2^30``), so -10 dBFS is an rms magnitude of 10,362. In general GAIN_STEP must be at least
``log2(20 |c_mc| P / 2^30)`` and EQ_STEP at least ``log2(20 P / 2^30)``, each rounded up, with P the mean power
of the respective signal.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - GAIN_STEP, ``|c_mc|`` = 0.5
     - GAIN_STEP, ``|c_mc|`` = 1
     - GAIN_STEP, ``|c_mc|`` = 2
     - EQ_STEP
   * - -10 dBFS or below
     - 0
     - 1
     - 2
     - 1
   * - -7 dBFS
     - 1
     - 2
     - 3
     - 2
   * - -4 dBFS
     - 2
     - 3
     - 4
     - 3
   * - 0 dBFS
     - 4
     - 5
     - 6
     - 5

The reset values (GAIN_STEP 10, EQ_STEP 12) are safe at every level.

CAPTURE_LENGTH was added by the release 1.2 ECO. Release 1.1's netlist reads 0 at 0x038 and ignores writes there.
A capture takes 512 to 4,096 pairs in whole banks, and with BANKS = 7 the block behaves exactly as release 1.1.
``rst_n`` sets BANKS to 7 like the other core registers, and ``s_axil_aresetn`` alone leaves it.

BANKS is sampled at the edge that ends the cycle of pair 0 and holds for the whole capture. A write performed
before that cycle applies to that capture, also while the capture is armed and waits for pair 0. A write performed
in the cycle of pair 0 or later applies to the next capture. Where a pair number or a count depends on BANKS, it
uses the value that the capture sampled. The last pair of a capture is therefore pair 512 * (BANKS + 1) - 1, and
every capture starts again with pair 0 in bank 0, whatever the length of the one before.


Adaptation hold
===============

ADAPT_HOLD (CTRL[5]) was added for release 1.5, in the patched RTL only. The netlists of releases 1.4 and 1.6 read
0 in bit 5 and ignore writes there, and the rest of this section applies to release 1.5 alone. ``rst_n`` clears
it like the other CTRL bits, and ``s_axil_aresetn`` alone leaves it. A CTRL
read returns the written bits [5:0] at all times, so with RUN, the three adapt bits and ADAPT_HOLD set it reads
0x2F, also during a hold.

A capture armed while ADAPT_HOLD is 1, or by a CTRL write that sets it together with CAPTURE_START, is a held
capture. From the cycle that performs the arming write on, the delay, gain and tap loops take no update while the
capture is armed, in progress, in the cycle of the ``capture_done`` pulse, and while STATUS.CAPTURE_DONE is set.
The arm also loads the hold-off counter with 20 + TAPS (22 at ``TAPS = 2``), or keeps a longer hold-off already
running, so that pair 0 comes after every update taken before the arm has reached the pairs. Every pair of a held
capture, pair 0 through the last, is therefore formed with one state, and DELAY, GAIN, EQ_COEF_k and
DELAY_APPLIED read after CAPTURE_DONE give that state. Clearing CAPTURE_DONE lets the loops take an update in the
next core cycle. The cycle-by-cycle rules are given in *fbrx_align specification*, Release 1.5.

The usual sequence is:

1. Write CTRL with RUN, the adapt bits and ADAPT_HOLD set (0x2F), or set ADAPT_HOLD in the same write as
   CAPTURE_START (0x12F).
2. Write CTRL with CAPTURE_START, if it was not in step 1.
3. Wait for STATUS.CAPTURE_DONE, read the capture, DELAY, GAIN and EQ_COEF_k.
4. Write 1 to STATUS.CAPTURE_DONE. The loops resume.

In continuous mode with ADAPT_HOLD set, the capture re-arms at its last pair, so the loops stay held and every
capture of the series has the same state. With ADAPT_HOLD at 0 the block behaves exactly as release 1.4.


Capture memory
==============

Pair ``n`` of the current or last capture, for ``n`` below its length, is read at 0x8000 + 8n (reference word) and
0x8004 + 8n (observation word). It lies in bank ``n[11:9]`` at address ``n[8:0]``. The banks are not cleared by
either reset, and readback works with ``RUN`` at 0. A word of a pair that the current capture has not yet written
holds the data of an earlier capture, or an undefined value after power-up.

A short capture does not write the banks above its length. They keep the data of an earlier capture, or an
undefined value after power-up, and their reads never wait, because a read waits only while its own bank is
written. Reads of pairs below the length follow the rules below.

A read of bank ``b`` takes place in any core cycle in which bank ``b`` is not written. A capture writes each bank
for at most 512 consecutive cycles, so a read waits at most 512 core cycles (4.5 us) on top of its own access.
A read that waits takes the first core cycle after the bank's last write, which is the cycle after that last pair
appears on ``m_axis_pair``. RVALID rises 6 or 7 core cycles after the cycle in which that pair appears, depending on
the phase of the bus clock.

A one-bank capture in continuous mode (BANKS 0) would write bank 0 without a break, because the next capture takes
its pair 0 in the cycle after the last pair. To give a waiting read its cycle, pair 0 is not taken in a cycle in
which a read of bank 0 waits for its bank. The read takes the cycle after the last write of bank 0 as above, and
pair 0 of the next capture comes one cycle later than it would without the read, so the series has a gap of one
pair there. Longer captures leave bank 0 free when pair 0 is due, and their pairs never depend on reads.

A read of the reference word of pair ``n`` keeps the observation half of the same SRAM word, tagged with ``n``. If
the next capture-memory read is the observation word of pair ``n``, it returns the kept half without an SRAM access
and without waiting for its bank. The kept half is used once. Any other capture-memory read, and either reset,
drops it, while register accesses and accesses answered with SLVERR in between leave it in place. Reading the reference word first therefore always
gives both halves of one pair, even while a continuous capture overwrites the bank.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - capture write and bus read of the same bank in one core cycle
     - The write goes ahead. The read takes place in the next core cycle in which that bank is not written. Reads
       of other banks are not held up.
   * - armed capture and a read that waits for bank 0 (a one-bank continuous series at its last pair)
     - Pair 0 is not taken while the read waits. The read takes the cycle after the last pair's write, and pair 0
       follows with the next valid pair.
   * - reference-word read of pair ``n`` followed by the observation-word read of pair ``n``
     - The observation word comes from the kept half, from the same SRAM word as the reference word.
   * - bus write and core update of the same register in one core cycle (DELAY and the loop filter, GAIN or
       EQ_COEF_k and the LMS engine)
     - The bus write wins and the core update of that cycle is dropped.
   * - W1C write and a set of the same STATUS bit in one core cycle
     - The set wins and the bit stays 1.
   * - complete write and read pending together
     - The write goes first.
   * - one half of a write and a read pending together
     - The read goes first. The write follows once its other half arrives.
   * - CAPTURE_START while a capture is armed or in progress, including the cycle of pair 0
     - Ignored.
   * - armed capture and a pending step of ``D``
     - Pair 0 waits until no step is pending. In continuous mode the step falls between two captures and the
       next capture starts after the step's hold-off.
   * - CONTINUOUS cleared during a capture
     - The capture runs to its last pair and is not re-armed. A write performed in the cycle of the last pair comes
       too late, and the capture re-arms once more.
   * - CAPTURE_LENGTH write while a capture is armed and waits for pair 0 (for example for a pending step of ``D``
       and its hold-off)
     - The write applies to that capture.
   * - CAPTURE_LENGTH write performed in the cycle of pair 0
     - The capture keeps the old length, because BANKS is loaded on the same edge that samples it. The write
       applies to the next capture.
   * - CAPTURE_LENGTH write during a capture
     - The capture keeps its length. The write applies to the next capture.
   * - CAPTURE_LENGTH write performed in the cycle of the last pair
     - The capture ends at its own last pair. The write applies to the next capture, since that capture takes its
       pair 0 in a later cycle, also when continuous mode re-arms at the last pair.
   * - ``RUN`` cleared during a capture
     - No pair is valid while ``RUN`` is 0. When ``RUN`` returns, the hold-off loaded in the first RUN cycle runs
       out and the capture goes on with the next valid pair.
   * - ADAPT_HOLD set while a capture is already armed or in progress
     - The loops are held from the next core cycle, and no hold-off is loaded. Updates taken up to the cycle of
       the write still reach the pairs, so pairs taken up to 14 + TAPS cycles after that write (16 at
       ``TAPS = 2``) may carry another state. Later pairs carry the held state.
   * - ADAPT_HOLD cleared during a held capture
     - The loops may update from the next core cycle, and the capture goes on with the changing state.
   * - DELAY, GAIN or EQ_COEF_k write during a hold
     - Performed as usual. The later pairs carry the written value, and a DELAY write can step ``D``, which loads
       the hold-off counter.
   * - ADAPT_HOLD set and STATUS.CAPTURE_DONE left set from an earlier capture
     - The loops are held, also with no capture armed, until CAPTURE_DONE or ADAPT_HOLD is cleared.
   * - ``RUN`` cleared during a hold
     - No pair is valid and no loop updates. When ``RUN`` returns, its first cycle loads the hold-off as usual.
   * - ``rst_n`` with transfers held whole and not yet answered (no BVALID or RVALID) when the core reset takes
       effect
     - Each transfer completes with SLVERR and read data 0 and has no effect, whether it was at the core or
       still waiting for its turn. A transfer answered before the reset keeps its response.
   * - ``rst_n`` with only one half of a write accepted
     - The half is kept. The other half is taken once the bus side sees the core out of reset, and the write is
       then performed and answered with OKAY. If the other half is taken at the bus edge just before the core
       reset takes effect, the write is whole at the reset and ends with SLVERR.
   * - ``rst_n`` asserted, new transfers
     - AWREADY, WREADY and ARREADY are low from the bus edge before the core reset takes effect until the bus side
       sees the core out of reset, so no channel is taken at or after the core edge of the reset.
   * - ``s_axil_aresetn`` with a transfer in flight
     - The transfer is dropped with no response. A write that the core already performed stays performed, as it
       is done in a single cycle. A waiting capture-memory read is dropped. Core registers keep their values.
   * - either reset, and the kept observation half
     - The kept half is dropped.
   * - transfer starting in the first bus cycle after either reset ends
     - Served normally. The core takes a request only after it has seen the request low once since its own
       reset, so nothing from before the reset is replayed.
