========================
fbrx_align specification
========================

fbrx_align lines up the observation samples of the feedback receiver with the reference samples of the DPD
actuator, so that the coefficient estimator downstream receives matched pairs. We delay the reference by whole
samples in an SRAM ring. The observation is moved by fractions of a sample in a cubic Farrow resampler, scaled by a
complex gain and shaped by an adaptive complex FIR equalizer. Three loops steer the delay, the gain and the
equalizer from the error between the two paths. Aligned pairs are written into up to eight capture banks and leave
on a stream at the same time.

The block is one flat level in IHP SG13G2 with a 115 MHz core clock and ten SRAMs. The signed-off RTL synthesizes
to 38,669 cells (run 08). The routed design holds 49,027 placed cells with 730,926 um2 of cell area, once the scan
flops, port buffers, clock tree and hold buffers are in (run 08). Both input streams are sampled in every core
cycle and every sample moves one register stage per cycle, so the throughput is one complex sample per cycle
(115 MS/s) at any tap count. The ports and registers are specified in *fbrx_align interface*.


Units
=====

The plan counted cells per unit before any RTL existed. The first synthesis (run 01) counted them again at two tap
counts.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 11 11 11

   * - Module
     - Instance
     - Function
     - Planned
     - TAPS = 3
     - TAPS = 2
   * - ``ref_delay_line``
     - ``u_ref_delay_line``
     - reference input register, 1,024-word ring over two 2P SRAMs, fixed stages after the ring
     - 1,500
     - 718
     - 688
   * - ``farrow_resampler``
     - ``u_farrow``
     - observation input register, cubic Lagrange Farrow, complex, 14 bits in, 16 bits out
     - 7,000
     - 8,810
     - 8,714
   * - ``gain_stage``
     - ``u_gain``
     - complex gain
     - 3,000
     - 4,643
     - 4,589
   * - ``equalizer``
     - ``u_equalizer``
     - complex FIR of ``TAPS`` taps
     - 3,000 per tap
     - 14,592
     - 9,620
   * - ``timing_detector``
     - ``u_timing_detector``
     - early-late detector on the gain output against the delayed reference
     - 1,500
     - 2,714
     - 2,722
   * - ``delay_loop``
     - ``u_delay_loop``
     - PI loop filter, delay split into ``D``, ``s`` and ``mu``, hold-off counter
     - 1,500
     - 1,342
     - 1,364
   * - ``lms_engine``
     - ``u_lms``
     - one complex coefficient update per cycle, round robin over the gain and the taps
     - 3,500
     - 7,480
     - 7,115
   * - ``capture_ctrl``
     - ``u_capture``
     - capture sequencing, bank writes, pair stream, readback arbitration
     - 2,000
     - 2,375
     - 2,364
   * - ``lite_slave``
     - ``u_lite``
     - AXI4-Lite slave, register file, bus-to-core handshake
     - 2,000
     - 1,009
     - 907
   * - wrappers
     - ``u_ref_ring_lo``, ``u_ref_ring_hi``, ``u_cap_bank0`` to ``u_cap_bank7``, clock and reset cells
     - ``sram_2p_512x32``, ``sram_sp_512x64``, ``clock_gate``, ``clock_mux``, ``clock_delay``, ``reset_sync``
     - 500
     - 165
     - 154
   * - total
     -
     -
     - 31,500 at TAPS = 3
     - 43,848
     - 38,237

``TAPS`` is a parameter from 2 to 4, and the rule was to set it within that range to come nearest to 31,000 cells
once the first synthesis had counted every unit. At ``TAPS = 3`` the count was 43,848, mainly because a tap with its
four 16 x 16 multipliers takes about 4,900 cells rather than the planned 3,000. ``TAPS`` is therefore 2, the
smallest allowed value. The count stays 23% over the plan even there, within the specification's ceiling of 62,000
cells. At ``TAPS = 2`` the block has 4,458 registers (4,780 at ``TAPS = 3``).

The synthesis of the signed-off RTL in run 08 gave 38,669 cells at ``TAPS = 2``, 1% more than run 01. That run
did not record the count per unit.

The centre tap is ``mc = (TAPS - 1) / 2`` in integer division. At ``TAPS = 2`` it is 0, so tap 0 is the main tap
and tap 1 takes the sample one cycle older. Every latency below is given in terms of ``mc``, with its value at
``TAPS = 2`` where that helps.

The memories are RM_IHPSG13_2P_512x32_c2_bm_bist for the ring (port A writes, port B reads) and
RM_IHPSG13_1P_512x64_c2_bm_bist for the capture banks. Bank ``k`` holds pairs 512k to 512k + 511. Byte masks are
tied high, the BIST inputs are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1. Every SRAM is disabled (``MEN``
low) while ``test_mode`` is 1.


Notation and number formats
===========================

Cycle t is the core clock period that follows rising edge t, and X(t) is the value of register X during cycle t.
So ``X(t+1) = f(Y(t))`` means that X is loaded at the edge that ends cycle t. Samples are complex and two's
complement, and a 32-bit word holds I in bits [15:0] and Q in [31:16]. In the equations below ``>>>`` is an
arithmetic shift (floor), ``sat16(v)`` clamps v to [-32768, 32767] and ``rnd14(v) = (v + 8192) >>> 14``.

While ``RUN`` (CTRL[0]) is 0 the datapath clock gates are closed and every datapath register holds its value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - reference samples (``ri``, ``d_ted``, ``d_err``)
     - 16-bit I and Q
   * - observation samples at the port
     - 14-bit I and Q, sign-extended to 16 bits in ``oi``
   * - Farrow output ``xf``
     - 16-bit, saturated, four times the interpolated 14-bit value, so that it has the reference's scale
   * - gain output ``xg``, equalizer output ``y``, error ``e``
     - 16-bit, saturated
   * - gain ``g`` and taps ``c_k``
     - Q2.14 complex (0x4000 is 1.0)
   * - LMS accumulators ``acc_j``
     - Q2.30 complex, 32 bits per part, the applied coefficient is bits [31:16]
   * - delay word ``W``
     - 24-bit unsigned, 10 integer and 14 fraction bits
   * - PI accumulator ``acc``
     - 32-bit unsigned, ``W`` with 8 more fraction bits (units of 2^-22 sample)
   * - integer delay ``D``
     - 10-bit unsigned, 1 to 1,023
   * - window offset ``s`` and fraction ``mu``
     - 2-bit, 0 to 2, and 10-bit, ``mu / 1024`` of a sample
   * - detector output ``ted``
     - 20-bit signed
   * - hold-off count ``HO``
     - 11-bit unsigned


Reference path
==============

The input register takes a beat in every RUN cycle, valid or not::

    ri(t+1)      = s_axis_ref_tvalid(t) ? s_axis_ref_tdata(t) : 0
    ref_gap(t+1) = !s_axis_ref_tvalid(t)

The ring holds 1,024 words. ``u_ref_ring_lo`` holds words 0 to 511 and ``u_ref_ring_hi`` words 512 to 1,023. A
10-bit write pointer ``wp`` starts at 0 and advances in every RUN cycle. In cycle t, ``ri(t)`` is written to
``ring[wp(t)]`` (bank ``wp[9]``, address ``wp[8:0]``) and ``ring[(wp(t) - D(t)) mod 1024]`` is read in the same
cycle. Only the addressed bank of each port is enabled. Because ``D`` is at least 1, the read never addresses the
word being written, which matters because the 2P macro has no conflict handling.

The read word is registered at the macro pins in cycle t + 2 and after the bank multiplexer in t + 3. Fixed
register stages then make the reference path exactly one cycle longer than the observation path::

    ring_out(t+3)  = ri(t - D(t))
    d_ted(t+11)    = ri(t - D(t))
    d_err(t+14+mc) = ri(t - D(t))

So ``d_ted`` is ``ring_out`` delayed by 8 registers and ``d_err`` by 11 + mc (11 at ``TAPS = 2``).


Observation path
================

Input register
--------------

::

    oi(t+1)      = s_axis_obs_tvalid(t) ? {sext(tdata[29:16]), sext(tdata[13:0])} : 0
    obs_gap(t+1) = !s_axis_obs_tvalid(t)

Bits [15:14] and [31:30] of the observation word are ignored. While ``RUN`` is 0 or the core is in reset neither
input register takes a beat and neither gap flag is set.

Farrow resampler
----------------

The window is ``w_k(t) = oi(t - k)`` for k = 0 to 5. The window offset ``s`` picks four of the six samples,
``x2 = w_s``, ``x1 = w_(s+1)``, ``x0 = w_(s+2)`` and ``xm = w_(s+3)``, and the output is the cubic Lagrange value
through ``xm``, ``x0``, ``x1`` and ``x2`` at position ``x0 + mu / 1024``. For I and Q separately::

    A3  = -xm + 3*x0 - 3*x1 + x2
    B2  = 3*xm - 6*x0 + 3*x1
    B1  = -2*xm - 3*x0 + 6*x1 - x2
    B0  = 6*x0
    A2  = ((A3 * mu) >>> 10) + B2
    A1  = ((A2 * mu) >>> 10) + B1
    A0  = ((A1 * mu) >>> 10) + B0
    out = sat16((A0 * 43691 + 32768) >>> 16)

``A0`` is six times the interpolated value and 43691 / 65536 is 2/3, so ``out`` is four times the interpolated
value. The intermediates never overflow: ``A3``, ``B2`` and ``B1`` fit 18 bits signed, ``A2`` 19 bits, ``A1`` and
``A0`` 20 bits. ``s`` and ``mu`` travel down the pipeline with the data, and ``xf(t+5)`` is the output computed
from the window, ``s`` and ``mu`` of cycle t. Counted from ``oi``, the Farrow delays the observation by
``s + 2 - mu / 1024`` samples.

Gain stage and equalizer
------------------------

::

    xg_I(t+2)  = sat16(rnd14(gI*xfI - gQ*xfQ))          from xf(t), g(t)
    xg_Q(t+2)  = sat16(rnd14(gI*xfQ + gQ*xfI))
    h_k(t)     = xg(t - k)                               k = 0 .. TAPS-1
    y(t+3)     = sat16(rnd14(sum over k of c_k(t) * h_k(t)))

The products are registered one cycle after their inputs and the sums are exact. The equalizer output register
``y`` is cycle 0 of the error loop.


Timing detector and delay loop
==============================

Timing detector
---------------

The detector is an early-late detector on the envelopes of the two paths. We take the power of every sample of
``xg`` and of the delayed reference from its top bits, and correlate the power slope of ``xg`` over two samples with
the reference power between them::

    env(v)    = rnd(vI, 8)^2 + rnd(vQ, 8)^2            unsigned, at most 32,768
    px(t+1)   = env(xg(t))
    pd(t+1)   = env(d_ted(t-1))
    prod(t+2) = (px(t+1) - px(t-1)) * pd(t+1)          px(t+1) - px(t-1) is env(xg(t)) - env(xg(t-2))
    ted(t+3)  = clamp(rnd(prod, 8), -2^19, 2^19 - 1)

Here ``rnd(v, k) = (v + 2^(k-1)) >>> k`` for k > 0 and ``rnd(v, 0) = v``, which equals ``(v >>> k)`` plus bit
k - 1 of v. The parts of ``env`` are 9 bits signed (-128 to 128) and the product fits 32 bits signed. ``ted`` is
negative when the delay word is larger than the true loop delay, and it keeps the latency of three cycles from
``xg``.

The power of ``g * d(t - tau)`` is ``|g|^2 |d(t - tau)|^2`` for any phase of ``g`` and wherever the signal lies in
the band, so the zero of ``ted`` sits on the true delay whatever phase the gain stage leaves on ``xg``. A detector
on the complex samples, ``Re(diff * conj(dref))``, would have its slope scaled by the cosine of that phase and its
zero moved by the sine times the mean frequency of the signal. The price is that the detector needs a reference
whose power varies. A single tone or any constant-envelope reference gives ``ted`` a mean of zero at every delay.

The slope grows with the product of the two powers and with the spread of the spectrum, not with its mean
frequency. As an example, for 40 tones across +-10 MHz at -10 dBFS on both paths (the bench's cases), the mean of
``ted`` is about -3,600 per sample of error near lock, it peaks at about +-5,500 two samples off, and it keeps the
right sign out to about six samples. Its standard deviation at lock is about 21,000, so the clamp at 2^19 is
rarely reached.

Loop filter
-----------

The loop delay ``L`` is the delay, in samples, from a reference sample at ``s_axis_ref`` to its copy at
``s_axis_obs``. The delay word holds ``W = L - 1``. In every cycle t in which ``DELAY_ADAPT`` is set and
``pair_valid(t)`` is set (see Hold-off counter), the PI filter updates (in units of 2^-22 sample)::

    acc(t+1) = clamp(acc(t) + rnd(ted(t), KI), 1.0, 1024 - 2^-22)
    wfull    = clamp(acc(t+1) + rnd(ted(t), KP), 1.0, 1024 - 2^-22)
    W(t+1)   = wfull >> 8

Both shifts round. With a floor, every update would take half an LSB of ``acc`` (2^-23 sample) on average, and the
loop could balance that only with a standing detector output of 2^(KI-1), that is, by holding ``W`` off the true
delay.

Near lock the integral path is a first-order loop. With a detector slope of ``k`` per sample its time constant is
``2^(22+KI) / k`` cycles, which for the example above is 4.8 million cycles (42 ms) at the reset KI of 12. The
proportional path moves ``W`` by ``ted * 2^-(22+KP)`` sample and at the reset KP of 8 adds almost nothing to the
loop gain.

In any other cycle ``acc`` and ``W`` hold. Both reset to 64.0 (``W`` = 0x100000). A bus write of DELAY sets
``W`` to the written value and ``acc`` to the same value with eight zero bits below it, whatever ``RUN`` and
``DELAY_ADAPT`` are. The write changes nothing else. ``D`` follows by the split below, and the write loads the
hold-off counter only through the step of ``D`` that it may cause.

Delay split
-----------

The split turns ``W`` into the integer delay ``D`` of the ring, the window offset ``s`` and the fraction ``mu`` of
the Farrow. It works in cycle c on the registers ``W(c)`` and ``D(c)`` and loads its results at the end of c::

    r            = W(c) - D(c)                     signed, 14 fraction bits
    step_request = (r < -0.5 or r >= 1.5) and clamp(floor(W), 1, 1023) != D
    step         = step_request and not capture_in_progress(c)
    D_new        = step ? clamp(floor(W), 1, 1023) : D(c)
    rc           = clamp(W - D_new, -1, 2 - 2^-14)  RANGE is set when the clamp acts
    s(c+1)       = 1 - floor(rc)                   rc in [-1, 0) gives 2, [0, 1) gives 1, [1, 2) gives 0
    mu(c+1)      = rc[13:4]                        the 10 fraction bits below the binary point
    D(c+1)       = D_new

The split stage is clocked only while ``RUN`` is 1. ``D`` resets to 64, ``s`` to 1 and ``mu`` to 0, and so do the
four delayed copies of ``s`` and ``mu``. ``step_request`` also goes to ``capture_ctrl``, which holds pair 0 of a
capture back while it is set (see Pairs, capture and stream). The delay covered is
``L = D + 2 - s + mu / 1024``, which equals ``W + 1`` to within the 2^-10 resolution of ``mu``. A delay word of
100.37 (0x1917AE) with no step gives D = 100, s = 1 and mu = 378. If the delay then drifts during a capture, ``D``
stays at 100 and the Farrow follows:

.. list-table::
   :header-rows: 1

   * - W
     - D
     - s
     - mu
     - L
   * - 99.70
     - 100
     - 2
     - 716
     - 100.70
   * - 100.37
     - 100
     - 1
     - 378
     - 101.37
   * - 101.20
     - 100
     - 0
     - 204
     - 102.20

The fraction runs over [-1, 2) rather than [0, 1) because of what a step of ``D`` does. Every change of ``D``
repeats or skips one reference sample, and the matching change of ``s`` repeats or skips one observation sample.
The pair stays aligned, but both sample sequences lose their even spacing at that point, which corrupts the
equalizer history and, during a capture, the captured sequence. So ``D`` never steps during a capture, and the
extended range lets the Farrow follow at least half a sample of drift (4.3 ns at 115 MS/s) within the 36 us of a
full capture. This is the range of the split. The loop follows a delay that drifts by r samples per cycle with a
lag of r * 2^(22 + KI) / Kd samples, where Kd is the detector's slope per sample, which depends on the signal.
Outside a capture ``D`` steps only when ``r`` leaves [-0.5, 1.5), and then to ``floor(W)``, which
brings ``r`` back into [0, 1). The half sample of hysteresis on each side keeps ``D`` from toggling while ``W``
sits near an integer. Every step loads the hold-off counter.

``D(c+1)`` drives the ring read in cycle c + 1. ``s`` and ``mu`` pass four more registers and reach the Farrow in
cycle c + 5. The ring read reaches the pair register 14 + mc cycles later and the Farrow window 10 + mc cycles
later (14 and 10 at ``TAPS = 2``), so a change of ``W`` moves the reference and the observation on the same pair.
DELAY_APPLIED shows the split-stage values of ``D``, ``s`` and ``mu``.

Hold-off counter
----------------

The counter ``HO`` keeps the loops frozen, and keeps pairs out of the capture and the stream, until every sample
that reaches the comparison was received and spaced evenly::

    HO(t+1)       = max(HO(t) > 0 ? HO(t) - 1 : 0, load(t))
    pair_valid(t) = (HO(t) == 0) and RUN and not (t is the first RUN cycle)

The counter is clocked only while ``RUN`` is 1, so it holds its value while ``RUN`` is 0. ``load(t)`` is the largest
of the loads that apply in cycle t, or 0:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Load
   * - first RUN cycle after ``RUN`` was 0 (this includes the first after reset)
     - D(t) + 20 + TAPS
   * - invalid reference beat in ``ri(t)``
     - D(t) + 20 + TAPS
   * - invalid observation beat in ``oi(t)``
     - 20 + TAPS
   * - step of ``D`` in cycle t, when ``D(t+1)`` differs from ``D(t)``
     - D(t+1) + 20 + TAPS

At ``TAPS = 2`` the margin is 22, so a reference gap at the reset ``D`` of 64 loads 86. The load of the first RUN
cycle takes effect at the end of that cycle, so ``pair_valid`` is kept low in that cycle as well. Note that the
counter takes the larger of its own value and the new load. A plain reload would let an invalid observation beat
cut short the longer hold-off of an earlier invalid reference beat.

The observation load covers the pipeline depth. An invalid beat in ``oi(t)`` stays in the Farrow window up to
cycle t + 5, reaches ``xg`` up to t + 12 and the equalizer history up to t + 11 + TAPS. The last equalizer output
that it touches is ``y(t+14+TAPS)`` and the last detector output ``ted(t+17)``. With the load of 20 + TAPS the first
valid pair is in cycle t + 21 + TAPS, at least six cycles after both. The reference load adds ``D`` because a bad
word is read from the ring ``D`` cycles after it was written. The step load has the same form as the reference
load. That is longer than a step needs, but a step happens only outside a capture. ``HO`` peaks at
1,023 + 20 + TAPS, which is 1,045 at ``TAPS = 2`` and 1,047 at ``TAPS = 4``, so 11 bits suffice.


LMS engine
==========

One engine updates the gain and the ``TAPS`` taps, one coefficient per cycle. Index ``j = 0`` is the gain ``g`` and
``j = k + 1`` is tap ``c_k``. The error fixes only the product of ``g`` and the taps, and nothing would hold how
they share the observation's gain and phase, so we never adapt the centre tap ``c_mc``. It keeps the value last
written to it, and ``g`` carries the observation's gain and phase while the other taps carry its shape around the
centre tap. Every other coefficient has an accumulator ``acc_j`` and an applied register equal to
``acc_j[31:16]``. At reset ``g`` and ``c_mc`` are 1.0 (``c_0`` at ``TAPS = 2``), the other taps 0, and every
accumulator is its coefficient shifted left by 16.

The round-robin index steps 0, 1, .. TAPS, 0 and restarts at 0 while the hold-off runs. The centre tap keeps its
slot and does no update in it. At ``TAPS = 2`` each coefficient gets every third pair::

    rr(t+1) = (HO(t) != 0) ? 0 : (rr(t) == TAPS ? 0 : rr(t) + 1)

For the pair in cycle n (``y(n)`` and ``d_err(n)`` in their registers)::

    q(n)     = rr(n) == 0 ? quad(c_mc(n)) : 0
    e(n+1)   = sat16(conj(j^q(n)) * (d_err(n) - y(n)))      saturated per part
    j(n+1)   = rr(n)
    v(n+1)   = pair_valid(n) and (j == 0 ? GAIN_ADAPT : EQ_ADAPT and j != mc + 1)
    u(n+1)   = j == 0 ? xf(n-5-mc) : xg(n-3-k)               for j = k + 1
    n+2      : the four real products of e and u are registered
    p(n+3)   = e * conj(u)          pI = eI*uI + eQ*uQ, pQ = eQ*uI - eI*uQ
    acc_j(n+4) = sat32(acc_j + rndS(p))                      if v
    coef_j(n+5) = acc_j(n+4)[31:16]                          if v

``S`` is GAIN_STEP for ``j = 0`` and EQ_STEP otherwise, and ``rndS(v) = (v + 2^(S-1)) >>> S`` for ``S > 0`` and
``v`` for ``S = 0``, per part. A floor would bias every coefficient by half an LSB of the step per update. The
regressor for a tap is the history sample that produced ``y(n)``, and for the gain it is the Farrow output that
the gain multiplied for the centre tap (``xf(n-5)`` at ``TAPS = 2``).

The gain reaches ``y`` through ``c_mc``, so its exact regressor would be ``c_mc * xf``. Against ``xf`` alone the
update is the true gradient turned by the phase of ``c_mc``, and beyond 90 degrees it drives ``g`` away from the
optimum. Because ``c_mc`` is constant while the loops run, any fixed regressor ``j^q * xf`` with ``j^q`` within 90
degrees of ``c_mc`` has the same fixed point (``E[e conj(j^q u)] = conj(j^q) E[e conj(u)]``), and only the speed
of convergence changes. We take the power of j nearest to the phase of ``c_mc``, which is at most 45 degrees off
and needs no multiplier. The turn is applied to the error instead of the regressor, which gives the same product,
and to the 17-bit difference ``r = d_err - y`` ahead of the saturation, where a negation cannot overflow. ``quad``
and the turned difference are:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - q
     - ``quad(c)``, with ``c = cI + j cQ``
     - ``conj(j^q) * r``
   * - 0
     - ``|cI| >= |cQ|`` and ``cI >= 0``
     - ``(rI, rQ)``
   * - 1
     - ``|cI| < |cQ|`` and ``cQ > 0``
     - ``(rQ, -rI)``
   * - 2
     - ``|cI| >= |cQ|`` and ``cI < 0``
     - ``(-rI, -rQ)``
   * - 3
     - ``|cI| < |cQ|`` and ``cQ < 0``
     - ``(-rQ, rI)``

Ties go to the real axis, and a centre tap of 0 gives q = 0. For example EQ_COEF_0 = 0xC516E6FE (1.0 at -113
degrees, ``cI = -6402``, ``cQ = -15082``) gives q = 3, which is 23 degrees from the exact turn.

The gain loop's gain per update is about ``mu = |c_mc| * Pxf * 2^-(30 + GAIN_STEP)``, where ``Pxf`` is the mean of
``xfI^2 + xfQ^2``, and a tap's is ``Pxg * 2^-(30 + EQ_STEP)`` with ``Pxg`` the mean power of ``xg``. Each update
reaches the error ten cycles later, after two or three more updates of the same coefficient at ``TAPS = 2``. In the
model the gain alone settles at every phase of ``c_mc`` up to ``mu = 0.1``, stays 30 to 40 dB above its floor at
0.2 with ``c_mc`` 45 degrees off the axis, and runs away at 0.37. With the gain and the taps adapting together at
``TAPS = 4`` and a -7 dBFS signal, the gain ran away at ``mu = 0.1``, while 0.05 on every loop settled at all the
levels (-16 to -7 dBFS), phases and centre tap magnitudes (0.5 to 2) we tried. The interface's lowest GAIN_STEP and
EQ_STEP therefore keep ``mu`` at 0.05 or below.

A bus write to coefficient ``j`` in core cycle w sets ``coef_j(w+1)`` to the written word and ``acc_j(w+1)`` to
the written word shifted left by 16 in each part. An LMS update of ``j`` that lands in the same cycle is dropped.


Pairs, capture and stream
=========================

The pair of cycle n is ``{y(n), d_err(n)}``, observation in bits [63:32] and reference in [31:0]. It is valid when
``pair_valid(n)`` is set. Invalid pairs are neither written nor streamed.

Writing 1 to CAPTURE_START arms a capture, unless one is already armed or in progress, in which case the write is
ignored. The armed capture takes pair 0 in the first cycle in which the pair is valid, no step of ``D`` is
pending (``step_request`` low) and no capture-memory read of bank 0 waits for that bank. Every later valid pair
takes the next index, up to the last pair
``512 * (BANKS + 1) - 1``, which ends the capture and sets CAPTURE_DONE. BANKS is the field of CAPTURE_LENGTH, so a
capture takes whole banks, from 512 to 4,096 pairs, and always fills them from bank 0 upward. Pair ``p`` goes to
bank ``p[11:9]`` at address ``p[8:0]``. It is registered in ``capture_ctrl`` in cycle n + 1 and in the bank's
channel in n + 2, when the SRAM write takes place. Only one bank is written in any cycle. With CONTINUOUS set the
capture re-arms at its last pair, and the next capture starts by the same rule.

The read condition matters only for one-bank captures (BANKS 0) in continuous mode. There pair 0 of the next capture
would follow the last pair in the next cycle, bank 0 would be written in every cycle, and a waiting read would
never get its bank. With the rule, a read of bank 0 that still waits when the last pair is taken in cycle n is
granted in cycle n + 2, once ``capture_ctrl`` no longer holds a bank 0 pair, and pair 0 is not taken in cycle
n + 1. With every pair valid, pair 0 of the next capture therefore moves from cycle n + 1 to n + 2. The model has
no bus side, and its cases are not affected.

The length is sampled with pair 0. ``capture_ctrl`` copies BANKS at the edge that ends the cycle of pair 0, and the
capture uses that copy to its end. A CAPTURE_LENGTH write performed before that cycle therefore applies to the
capture, also while it is armed and waits out a pending step and its hold-off. A write performed in the cycle of
pair 0 loads BANKS on the same edge as the copy, which still takes the old value, so that write and every later
one apply to the next capture. After the last pair the index restarts at 0, and every capture starts with pair 0
in bank 0 whatever the length of the one before. A short capture leaves the banks above its length as they were.

``capture_in_progress`` is a register in ``capture_ctrl``. It is set by the edge that ends the cycle of pair 0 and
cleared by the edge that ends the cycle of the last pair, and it blocks every step of ``D`` in between. Because
pair 0 waits while a step is pending, a capture never starts in the cycle in which ``D`` steps, and no step falls
inside a capture. In continuous mode a step that became due during a capture happens in the cycle after the last
pair, and the next capture takes its pair 0 once the hold-off of that step has run out. A capture therefore holds
consecutive samples unless an input gap or a pause of ``RUN`` stops it. It then continues with the next valid pair
after the hold-off, and the captured pairs stay aligned. A capture always holds its full length of valid pairs.

The CAPTURE register counts the pairs taken by the current capture. The count becomes 1 at pair 0 and reaches the
capture's length at the last pair, and it keeps that value until the next capture takes its pair 0. The count of
completed captures steps at the last pair.

The stream carries every captured pair in capture order, with ``m_axis_pair_tvalid`` high for one cycle per pair
and ``m_axis_pair_tlast`` on the last pair. The pair of cycle n leaves in cycle n + 2, through the capture
register and then the stream register. There is no backpressure. ``capture_ctrl`` has no ``RUN`` input, so readback
works with ``RUN`` at 0.


Latency
=======

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Path or loop
     - Latency
     - At TAPS = 2
   * - reference port to ``d_err`` (D + Pref)
     - D + 15 + mc cycles
     - D + 15
   * - reference port to ``d_ted``
     - D + 12 cycles
     - D + 12
   * - observation port to ``y`` at s = 1, mu = 0 (Pobs)
     - 14 + mc cycles
     - 14
   * - extra observation delay in the Farrow
     - (s - 1) - mu / 1024 samples
     -
   * - ``ted(t)`` to ``W``
     - 1 cycle
     - 1
   * - ``W`` to the ring read (``D``)
     - 1 cycle
     - 1
   * - ``W`` to the Farrow (``s``, ``mu``)
     - 5 cycles
     - 5
   * - ``ted(t)`` to the first ``ted`` that sees a new fraction
     - 16 cycles
     - 16
   * - error loop, ``y(n)`` to the applied coefficient
     - 5 cycles (limit 6)
     - 5
   * - tap ``c_k`` to ``y``
     - 3 cycles
     - 3
   * - gain ``g`` to ``y`` (through tap 0)
     - 5 cycles
     - 5
   * - pair to SRAM write
     - 2 cycles
     - 2
   * - pair to ``m_axis_pair``
     - 2 cycles
     - 2

The alignment condition is ``D + Pref = L + Pobs`` at s = 1 and mu = 0. We made ``Pref = Pobs + 1`` (15 and 14 at
``TAPS = 2``) with the fixed stages of ``ref_delay_line``, so ``L = D + 1`` there and ``D`` from 1 to 1,023 covers
loop delays of 2 to 1,024 samples. With the fraction, ``L`` runs from 2.0 (W = 1.0) to just under 1,025.

The error loop is the tight one. With ``y`` registered in cycle 0, the error is registered in cycle 1, the complex
product ``e * conj(u)`` takes cycles 2 and 3, the accumulation cycle 4, and the applied coefficient is loaded in
cycle 5. That is five cycles against the specification's limit of six. We kept the spare cycle for a register stage
that timing closure might need between the products and the accumulator. Timing closed without it (run 08), so the
built loop takes five cycles. Should the stage ever be added, the reference model and this table change together.
The RTL carries an assertion on the five-cycle latency.


Resets
======

Each clock domain has its own reset port, synchronized by a ``reset_sync`` of two flops on that domain's clock:
``rst_n`` for the core on ``clk`` and ``s_axil_aresetn`` for the bus side on the bus clock. Every other register
has an asynchronous reset pin, driven by its domain's synchronizer. The synchronizer flops have no reset of their
own, so both the assertion and the release reach the domain on a clock edge. The bus reset arrives two edges after
the port changes.

The core reset is asserted only once the bus side has seen it. Behind the two synchronizer flops of
``u_core_rst_sync``, which stay a plain chain, a pending flop keeps the request until ``core_rst_seen`` has sampled
it. That is a bus-clock flop in ``lite_slave`` without a reset. A third flop then asserts the core reset one core
cycle later. The core reset therefore takes effect at the core edge after a bus edge, four or five core edges after
the port falls, and is released three edges after the port rises. A request that reached the second stage is never
lost, so a pulse of one core period still resets the core for one cycle. From the bus edge that sets
``core_rst_seen`` the bus side holds its readies low and cancels every whole transfer that it holds. The interface
document gives the cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset alone
     - Returns to reset
     - Keeps running or keeps its value
   * - ``rst_n``
     - datapath, loops, capture state, register file, handshake ``ack`` and armed state, any waiting readback and
       the kept observation half
     - bus side, which holds AWREADY, WREADY and ARREADY low from the bus edge before the reset and answers every
       transfer held whole and unanswered at the reset with SLVERR. The SRAM contents are kept.
   * - ``s_axil_aresetn``
     - slave channel state (an unfinished transfer is dropped), the request of the handshake
     - datapath, loops, capture and every core register. The core clears ``ack``, its armed state, any waiting
       readback and the kept observation half.

While the core is in reset the input streams are ignored and ``m_axis_pair_tvalid`` is 0. ``RUN`` resets to 0, so
after release the datapath waits for software. The outcome of each reset for a transfer in flight is given in the
interface document.

We synchronize assertion as well as release because the two domains exchange signals. With an asynchronous
assertion, the flops of the domain being reset that feed the other domain (the request, its held address and data,
the acknowledge and the read data) would change at any moment relative to the clock of the domain that keeps
running. Those crossings are timed as ordinary synchronous paths, so the running domain could capture a request or
a data word halfway through its change. With both synchronizers on their clocks, every flop on a crossing changes on
an edge of its own clock and every crossing path is timed. The core sees the bus reset through a bus-domain
register (``bus_rst_active``) and clears its end of the handshake synchronously. The bus side sees the core reset
coming through ``core_rst_seen`` and the reset itself through a core-domain register (``core_rst_active``). The cost
is that a reset needs its clock running, because it takes effect on a clock edge after the port goes low. The core
reset needs the bus clock as well, which the chip divides from ``clk`` and so runs whenever ``clk`` does.

The core accepts a request only after it has seen the request low once since its own reset. So a request that was
raised before either reset can never be replayed after the release.


Modes and scan test protocol
============================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock on ``clk``
     - Group clocks
   * - ``func``
     - 0
     - 0
     - 115 MHz
     - all on ``clk``
   * - ``shift``
     - 1
     - 1
     - 50 MHz from the tester
     - G1 one step and G2 two steps behind G0
   * - ``capture``
     - 1
     - 0
     - 50 MHz from the tester
     - all on ``clk``, one edge

In ``test_mode`` the bus clock multiplexer ``u_clk_mux_lite`` selects the G0 clock, so every flop is clocked from
``clk``. Each ``reset_sync`` passes its port straight through, every SRAM is disabled and the clock gates are forced
open through their ``SCE`` input while ``scan_en`` is 1. The scan outputs are low outside test mode.

The tester follows this protocol:

1. ``test_mode`` changes only while ``clk`` and ``s_axil_aclk`` are low, and ``scan_en`` only while ``clk`` is
   low. ``clk`` is held low for one full period (20 ns) before and after every change of ``scan_en``. The group
   multiplexers switch on ``scan_en``, and G2's clock falls two steps (about 4.8 ns at the slow corner) after
   ``clk``. Without the pause a change of ``scan_en`` in the low phase of ``clk`` could cut a delayed high phase and
   give an extra or a double edge on G1 and G2. On the built tree G2's clock pins see the edge 6.06 ns after port
   ``clk`` on average at the slow corner (run 08), well inside the 20 ns pause.
2. Both resets are held inactive during shift. In capture they change only while ``clk`` is held low, at least one
   full period (20 ns) before its next rising edge. In test mode they reach the reset pins directly, so a reset
   pulse in shift would clear the chains, and a reset edge near a capture edge would race it.
3. In shift, every edge of ``clk`` reaches G0, then G1 one step later, then G2 two steps later.
4. A capture pulse is one edge of ``clk`` for all groups, as in any launch-off-capture scheme. The registers at the
   SRAM outputs capture whatever the disabled macros drive, so the pattern generator masks them.

The bench run ``shift`` follows this protocol on the RTL through shift, one capture pulse and shift again. The scan
shift simulation (``scripts/scan_shift_sim.py``) does the same on a stitched netlist. On the final netlist it loads
and unloads all 12 chains with no failed check (run 08).


Floorplan
=========

Outline
-------

The macro figures in this section are read from the kit's LEF and slow-corner Liberty views. The outline was
derived from the planned cell area below and frozen once the first full pass had measured the cells. The last
column gives the built design.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
     - Built (run 08)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist, 8 off
     - 784.48 x 191.34 um
     - 8 x 0.1501 = 1.201 mm2
     - as planned
   * - RM_IHPSG13_2P_512x32_c2_bm_bist, 2 off
     - 685.49 x 219.77 um
     - 2 x 0.1507 = 0.301 mm2
     - as planned
   * - standard cells after scan, clock tree and repair (planned)
     -
     - 0.71 mm2
     - 0.731 mm2 in 49,027 cells
   * - core at 53% utilization
     -
     - 2.212 / 0.53 = 4.17 mm2
     - 4.171 mm2 at 53.5%

At 1.6:1 a core of 4.17 mm2 is 2,584 by 1,615 um. The flow rounds the width to whole sites (0.48 um) and the height
to whole rows (3.78 um), which gives 2,584.32 by 1,614.06 um (4.171 mm2, 53.0%). With margins of 20.16 and
22.68 um for the supply pins the die is 2,624.64 by 1,659.42 um (4.355 mm2). At global placement the cells took
0.638 mm2, a utilization of 51.3% (run 03). The built design keeps this outline. Its core is 2,584.32 by
1,614.06 um with an aspect of 1.601, its die 2,624.64 by 1,659.42 um, and the cells fill 53.5% of the core. That
is 0.5 points over the 53.0% above, because the cells came to 0.731 mm2 rather than 0.71 (run 08).

Blocks and regions
------------------

SRAM pins all lie on one long edge, so the macros are placed in facing pairs, R0 above and MX below, around a
channel of 110 um between the pin edges. The halo is 5 um on the pin edge and 20 um on the others.

* The capture stack has two columns of four banks. A column is 4 x 191.34 + 2 x 110 + 40 = 1,025 um high (two
  channels, and two 20 um halos between the pairs), and the two columns are 2 x 784.48 + 40 = 1,609 um wide. The
  stack (about 1,610 by 1,025 um, 1.65 mm2) stands in the south-east corner.
* The ring is 685.49 um wide and 2 x 219.77 + 110 = 550 um high with its channel. It stands in the north-west
  corner beside the reference pins.
* The datapath gets the L-shaped region that remains in the west, about 975 um wide over the full height, less the
  ring, which is about 1.2 mm2 over the observation pins. The datapath units hold 34,812 of the 38,237 cells of
  run 01.
* The north-east band above the stack, about 1,610 by 590 um (0.95 mm2), holds the bus slave, the register file,
  the readback multiplexer and the pair stream registers.

::

                 scan pins        clk, rst_n        AXI4-Lite pins
           +-------------------+-----------+--------------------------------------------+
           | u_ref_ring_hi  R0 |           | lite_slave, registers, readback,           |
           |   ring channel    |  delay    | pair stream registers                      |
    ref -> | u_ref_ring_lo  MX |  loop,    +----------------------+---------------------+ -> pairs
           +-------------------+  detector | u_cap_bank0  R0      | u_cap_bank4  R0     |
           |                               |   channel            |   channel           |
           |  farrow, gain, equalizer, lms | u_cap_bank1  MX      | u_cap_bank5  MX     |
           |                               | u_cap_bank2  R0      | u_cap_bank6  R0     |
           |                               |   channel            |   channel           |
           |                 capture_ctrl  | u_cap_bank3  MX      | u_cap_bank7  MX     |
           +-------------------------------+----------------------+---------------------+
                     ^ observation

``capture_ctrl`` sits at the west mouth of the stack, next to the equalizer output. The 64-bit write bus is
registered twice, once in ``capture_ctrl`` and once in each channel, so no wire crosses the 1.6 mm stack within a
cycle. The pair stream and the readback leave the stack northward into the north-east band.

The density map at global placement (``doc/figures/placement_density.png``, run 03) shows the stack in the
south-east corner, the ring in the north-west corner and the cells spread over the L-shaped region and the
north-east band. The estimated wiring density peaks at 117% in the channel between banks 0/1 and 4/5, and a trial
global route found no real overflow (run 03). The routed design has 2.85 m of wire with no router or DRC
violations (run 08).

Pins
----

The reference stream is on the west edge next to the ring, the observation stream on the south edge under the
Farrow and the pair stream on the east edge. On the north edge the scan pins are west of the centre, ``clk`` and
``rst_n`` at the centre and the AXI4-Lite pins east of it. Signal pins are kept clear of the supply taps.

SRAM read path and channels
---------------------------

An SRAM output goes straight into a register placed at its pins, with no logic in between. At the slow corner the
1P macro's clock to output is 6.6 ns at its 64 fF limit with a slow clock edge. The budget is::

    period                                  8.695 ns
    clock to output                        -6.6
    setup uncertainty                      -0.26
    5% late derate on the macro delay      -0.33
    register setup, slow data edge         -0.3
    left for the wire                       about 1.2 ns

A signal wire carries about 0.17 fF/um, so 300 um of wire with one register input (about 55 fF) stays within the
64 fF limit. DOUT therefore drives a single register within about 300 um, and any logic after DOUT fails. The same
holds for the ring, whose read data is registered at the pins and only then multiplexed. The read paths were not
reported on their own in the built design. Every setup path in functional mode at the slow corner has at least
+0.558 ns of slack, and the worst one is a scan input path (run 08), so the read paths keep at least that.

Each capture channel holds the registers of its bank: DOUT (64 flops), write data (64), address (9) and enable and
write enable (2). That is 139 scan flops of 63.5 um2, about 8,800 um2 in 784 by 100 um (26 rows of 3.78 um), or
11% before the hold buffers for the SRAM inputs. The fill of the channels in the built design, hold buffers
included, was not measured. The readback multiplexer over the eight DOUT registers stays in ``capture_ctrl``. Tied
pins share a few tie cells rather than one a pin.


Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.695 ns (115 MHz)
     - func
   * - ``s_axil_aclk``
     - port ``s_axil_aclk``, related to ``clk``
     - 17.39 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 20 ns (50 MHz)
     - shift, capture
   * - ``scan_g0``, ``scan_g1``, ``scan_g2``
     - outputs of ``u_clk_mux_g0`` to ``u_clk_mux_g2``, from the clock tree stage on
     - 20 ns
     - shift

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in every mode. On the routed design the worst setup
slack over every mode and corner is +0.558 ns and the worst hold slack +0.045 ns (run 08).

Core tree
---------

The core tree starts at the centre of the north edge and passes the three group multiplexers (``u_clk_mux_g0`` to
``u_clk_mux_g2``), two levels of fanout-8 buffers and then the clock gates. A gate drives one leaf cluster of at
most eight flops with no buffer below it, and gates are cloned where an enable covers more flops. The farthest
sinks are about 2.9 mm from the root (1,292 um along the edge and 1,614 um down). We estimated 2.5 to 2.9 ns at the
slow corner for sinks 2.1 to 2.9 mm away, and every extra level costs about 0.3 ns, which is why no buffer is
allowed below a gate.

The flow builds the tree with its own script ahead of the tree builder, which then only propagates the clocks. As
built, the tree has these levels:

* A port buffer (sg13g2_buf_16) at the ``clk`` pin drives the root multiplexers and the first stagger delay cell.
* Each root multiplexer drives a trunk level of sg13g2_buf_16. A trunk buffer drives up to eight leaf buffers, and
  a leaf buffer up to eight sinks, which are clock gates, SRAM clock pins and the few ungated flops.
* The clock gates are cloned after global placement to leaf clusters of at most eight flops. A cluster is split
  again while its flop pins and wire load the gate with more than 30 fF, which keeps the gate's edge near the
  150 ps slew limit.

The tree is then balanced on wires estimated from global routes at the slow corner, in three steps:

1. Roots whose sinks come early get delay cells ahead of the multiplexer's functional input. The shift path enters
   on the other input and does not see them.
2. Leaves that drive SRAM or flop clock pins themselves get delay cells (sg13g2_dlygate4sd3_1, then sg13g2_buf_1
   as the finer step) ahead of the leaf buffer, while the latest sink below stays within the tree's latest sink.
3. Leaf buffers are sized from sg13g2_buf_8 down to sg13g2_buf_1, each to the size that brings its latest flop
   nearest the tree's latest sink. A leaf with SRAM or flop pins of its own keeps sg13g2_buf_8 or sg13g2_buf_4 for
   the clock slew limit (an sg13g2_buf_2 gave 217 ps at the typical corner in run 05).

Step 2 came in with run 07. Without it the leaves that drive pins directly could not be slowed by size, and they
left the skew at 0.612 ns at the slow corner (run 06).

In functional mode, at every corner, insertion delay must be at most 3.0 ns and skew at most 0.6 ns, both measured
over every clock pin of the tree, SRAMs included. SRAM clock pins are placed at the early end of the skew window.
That gives the read path time and pays part of the SRAM input hold, which reaches 1.4 ns at the slow corner with
slow edges. Delay cells on the SRAM inputs pay the rest, and hold buffers must stay under 8% of the cell area. The
clock tree check (``scripts/check_clock_tree.tcl``) measures insertion delay and skew over every register, latch
and SRAM clock pin of both trees, one corner at a time, and the hold-buffer check
(``scripts/check_hold_buffers.py``) measures the share. On the final design, with sign-off's extraction, they give
the figures below (run 08).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - Bus clock insertion
     - Bus clock skew
   * - slow
     - 2.169 ns
     - 0.392 ns
     - 2.109 ns
     - 0.343 ns
   * - typical
     - 1.378 ns
     - 0.238 ns
     - 1.332 ns
     - 0.219 ns
   * - fast
     - 0.922 ns
     - 0.174 ns
     - 0.895 ns
     - 0.142 ns

Insertion at the slow corner came out below the 2.5 to 2.9 ns estimate. At that corner the window splits into
register pins at 1.858 to 2.169 ns, clock gate inputs at 1.631 to 1.898 ns and SRAM clock pins at 1.778 to
1.873 ns, so the SRAM pins sit at the early end of the window as planned. The latest sink is a flop behind an
sg13g2_buf_1 leaf (``u_capture.g_bank[0].wdata_q[48]``). Hold buffers take 4.71% of the cell area (2,444 cells),
and the worst hold slack at an SRAM input is +0.089 ns, at the fast corner (run 08).

The flow repairs hold with a margin of 0.1 ns on its own parasitic estimates. The ECO stage then reads sign-off's
own extraction of the routed design and pads every path with less than 0.05 ns of hold slack up to 0.05 ns. We
need it because the balanced tree brings the SRAM clock pins later, which left the SRAM data inputs 25 ps of hold at
the fast corner before the ECO stage (run 07). Both repairs time the functional, shift and capture modes together
at the slow and fast corners. Capture mode joined them in run 09: in that mode the bus-side registers and the core
take the scan clock together, and the bus write data into the core's command registers kept only +0.045 ns of
hold, which the kit's cell Liberty revision 0.1.4 turned into a 4 ps miss. The final figures are those of the
release run (run 10).

Bus clock
---------

The bus clock enters on its own port so that the AXI4-Lite ports have their clock at the boundary. It comes from a
divider at the chip clock root and arrives behind ``clk`` by the divider's clock to output and its wiring, so the
SDC gives it a source latency of 0.1 ns to 0.6 ns.

The SDC declares it as a clock of 17.39 ns on its own port ``s_axil_aclk``, not as a generated clock of ``clk``. A
generated clock on that port would have no path from its master inside the block, and the timer rejects such a
clock. Both clocks have a rising edge at time 0, so every path between the two domains is timed as a synchronous
path and the bus-to-core handshake needs no synchronizer. The sign-off command learns the fixed phase of the pair
from the sign-off configuration, which lists ``clk`` and ``s_axil_aclk`` as related clocks.

A core register may feed bus-clock registers, but never a bus output port through logic alone. Such a path can
start on a core edge halfway through a bus cycle, which leaves 8.695 ns to the next bus edge against an output
budget of 8.7 ns. The readies therefore close on ``core_rst_seen``, a bus-clock flop, and not on the core reset
itself. The bus tree starts at
``u_clk_mux_lite`` and is built to the same insertion delay as the core tree, with the same port buffer, trunk and
leaf levels. At the slow corner it reaches 2.109 ns against the core tree's 2.169 ns (run 08).

Shift stagger
-------------

In shift G1 takes ``clk`` through ``u_clk_delay_g1`` and G2 through ``u_clk_delay_g1`` and ``u_clk_delay_g2``. A
step is four ``sg13g2_dlygate4sd3_1`` cells. For a rising edge the kit's Liberty tables give a step of 1.03 ns at
the fast corner, 1.49 ns at the typical corner and 2.34 ns at the slow corner.

The arrival windows of successive groups must be at least 0.5 ns apart at every corner, so the step must exceed
the spread of arrivals within a group by 0.5 ns. At the slow corner the spread is within the 0.6 ns skew limit,
which leaves 1.74 ns. If the tree scales between corners as the delay cells do (a factor of 2.3), the spread at the
fast corner is about 0.26 ns and the separation about 0.77 ns. The scan shift simulation checks the 0.5 ns
separation with slow-corner delays on the delay cells and group multiplexers but none on the tree.

On the built tree the separation comes from sign-off's clock arrivals in shift mode (run 08). The table gives the
mean arrival of each group clock, counted from the edge at port ``clk``, and the distance between successive
means. Within each group the port skew is at most 0.18 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_g0``
     - ``scan_g1``
     - ``scan_g2``
     - G0 to G1
     - G1 to G2
   * - slow
     - 1.895 ns
     - 3.807 ns
     - 6.056 ns
     - 1.912 ns
     - 2.249 ns
   * - typical
     - 1.197 ns
     - 2.418 ns
     - 3.835 ns
     - 1.221 ns
     - 1.417 ns
   * - fast
     - 0.789 ns
     - 1.643 ns
     - 2.612 ns
     - 0.854 ns
     - 0.969 ns

The closest pair is G0 and G1 at the fast corner, 0.854 ns apart where the delay cells alone give a step of
1.03 ns. The 0.5 ns separation therefore holds there as long as the arrivals within a group spread over less than
0.35 ns. The full spread of every clock pin within a group in shift mode was not measured. The functional skew of
0.174 ns at the fast corner does not bound it, because in shift G0 also holds the bus tree.


Power grid
==========

Metal1 rails follow the rows. Metal5 straps run east to west over every SRAM and cross the macros' Metal4 supply
pins (``VDDARRAY!`` is joined to VDD). TopMetal1 straps run north to south and TopMetal2 straps east to west. Each
rail is fed at six points on TopMetal2, three on the north edge and three on the south edge, at one sixth, one half
and five sixths of the die width, each over the nearest TopMetal1 strap of its rail. The integration notes give the
pin positions. The supply tap check finds six VDD and six VSS pins on the built design (run 08). A pin sits at most
22.16 um from its point at a sixth, a half or five sixths of the width, since it moves to the nearest strap.

The TopMetal1 straps are 4.0 um wide, a VDD and a VSS strap 4.0 um apart every 50 um. The TopMetal2 straps are
8.0 um wide, a VDD and a VSS strap 5.0 um apart every 100 um, since the kit's rule TM2.bR asks 5.0 um of space
beside a TopMetal2 line wider than 5.0 um where the two run side by side for more than 50 um. The sign-off command's
DRC does not report that rule. The kit's deck measures it as a separation from all of TopMetal2 to its wide part,
where the wide line's own edge lies on the wide part's edge and shields it from the neighbour, so the deck finds no
marker even at 4.0 um (run 23). The floorplan check therefore holds every TopMetal2 supply line to the rule on the
placed design. No signal is routed on TopMetal2, so the final layout's TopMetal2 is the grid of the placed design.

The specification's limit is 2% per rail at 1.25 times the power of the worst workload. Since static drop scales
with current, we hold it at 2% / 1.25 = 1.6% at the workload's own power, which is what sign-off measures. There
are two workloads.

* The functional workload is sustained tracking with every loop adapting and continuous capture writing every
  cycle.
* The shift workload toggles half the scan data bits at 50 MHz. It runs as its own variant of the sign-off
  configuration.

The built design stays well inside the limit on both workloads (run 08).

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Static drop, VDD
     - Static drop, VSS
   * - functional
     - 55.00 mW
     - 0.63%
     - 0.62%
   * - shift
     - 34.31 mW
     - 0.386%
     - 0.381%


Scan
====

The block has full scan with clock gating throughout. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``,
with the test enable on ``scan_en``. The 4,458 flops are split into three shift groups, G0, G1 and G2, and the flow
stitches them into 12 chains after global placement. Until then ``scan_out`` is tied low and ``scan_in`` is unread
in the RTL.

Groups
------

The group of each unit is set in the top level. The bus side of ``lite_slave`` runs on the bus clock, which
``u_clk_mux_lite`` takes from G0 in test mode, so it sits in G0 with the two reset synchronizers. The core side of
``lite_slave`` is in G2. The pair stream's output registers in ``capture_ctrl`` take a clock input of their own
and sit in G1, while the rest of the unit is in G0.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Group
     - Units and their scan flops
     - Share
   * - G0
     - ``u_capture`` 1,340, bus side of ``u_lite`` 116, reset synchronizers 6
     - 1,462 (34.1%)
   * - G1
     - ``u_ref_delay_line`` 495, ``u_farrow`` 601, ``u_gain`` 160, ``u_timing_detector`` 127, pair stream of
       ``u_capture`` 66
     - 1,449 (33.8%)
   * - G2
     - core side of ``u_lite`` 118, ``u_delay_loop`` 139, ``u_equalizer`` 460, ``u_lms`` 656
     - 1,373 (32.0%)

The counts per unit are as the scan share check (``scripts/check_scan.py``) lists them for the synthesized netlist
of release 1.6, and the check gives the same shares on the final netlist. The repaired timing detector has 121 flops
fewer and the LMS engine 64, which left G0 at 35.7% with the whole capture controller in it, so the pair stream's
66 flops moved to G1. The first assignment, with the ring in G0 and the register file and delay loop in G1, gave
47.8%, 25.8% and 26.5% and failed the check (run 02).

Each group must hold 31.7% to 35% of the scan flops. A group's flops switch on its own edge, so that share is also
the share per edge, and the upper bound meets the specification's 35% per edge. The lower bound is one third less
5%. ``TAPS = 3`` would add 322 flops (run 01), most of them in the equalizer and the LMS engine in G2, so the
shares must be checked again whenever ``TAPS`` changes.

Chains
------

The flow orders the scan flops group by group, G2 first, then G1 and G0. Within a group it walks down one vertical
strip and up the next, so that neighbours in a chain sit close, and it then cuts the sequence into 12 pieces of
equal length. Chain lengths must be within 5% of one another, and after stitching they are 371 and 372 flops
(run 02). The final netlist keeps these lengths (run 08).

* A chain runs only from a later group into an earlier one (G2 into G1, G1 into G0). That is safe for hold because
  the capturing flop's edge comes first, a step before the launch.
* A chain that would end in G1 or G2 takes the nearest free G0 flop as its last one, so every ``scan_out`` launches
  on the undelayed clock.
* A reset synchronizer's second stage follows its first stage in the chain. The first stage then drives nothing
  but the second stage and never ends a chain.
* Each ``scan_out`` is the AND of the last flop's output and ``test_mode``.

The scan shift simulation of the stitched netlist saw 34.1%, 33.7% and 32.2% of the flops switch on the three
edges (run 02). On the final netlist it sees the same shares and loads and unloads all 12 chains (run 08).

Shift-mode hold exception
-------------------------

In shift a later group captures one or two steps after an earlier group launches, so every path from an earlier
group into a later one fails hold by about that much. Hold is declared false from G0 into G1 and G2 and from G1
into G2, between the group clocks alone, and setup between groups stays timed. Every such path ends at a scan
flop's functional D pin, a clock gate's enable or an SRAM input, which shift mode deselects (``SCE`` high, gate
forced open, ``MEN`` low). Chains run only from later groups into earlier ones, and resets come from the ports in
test mode, so no scan-data or reset pin is among these endpoints.

The proof script (``scripts/prove_shift_hold.tcl``) lists every endpoint of those paths with its kind and the
source of every reset pin, and it fails on anything else. On the stitched netlist of run 02 it listed 452
endpoints, all scan-data, clock-gate enable or SRAM input pins. It passes on the final netlist (run 08), though that
run did not record the count of endpoints.

Scan port timing
----------------

All scan port delays in shift (10 ns in and out) count from ``scan_clk`` at port ``clk``, which the SDC gives as
``-reference_pin`` on the ``clk`` port. The group clocks ``scan_g0`` to ``scan_g2`` are generated at the group
multiplexer outputs only once the clock tree exists. With ideal clocks there is no stagger to show, and two clocks
on one multiplexer output would stop the tree builder. Once the group clocks exist, ``scan_clk`` itself reaches no
register, which is why the port delays name the pin.

The tester's edge is the real edge at ``clk``, and a G1 or G2 register meets the data one or two steps later. Timed
from ``clk``, each chain head shows the hold shortfall that it has at the tester (its insertion delay and any
stagger steps), and hold repair pads it. Setup keeps ample margin in the 20 ns period. Had the ports been timed on
the group clocks, a hold violation of one or two steps would have been hidden. On the routed design the worst
shift-mode slack is +5.319 ns for setup at the slow corner, at a chain end into ``scan_out``, and +0.105 ns for
hold at the fast corner (run 08).

The chain heads in G1 and G2 sit one or two steps from the mean clock arrival. The sign-off configuration does not
list any register as clocked apart for pin timing. None needs to be, because sign-off's clocks check passes on the
built tree with the scan ports timed from port ``clk`` (run 08).

In capture mode every group takes ``clk`` itself, and the scan and functional pins are timed as tester pins against
the mean arrival of ``scan_clk``.


Release 1.2: capture length
===========================

Release 1.2 lets software shorten a capture to a whole number of banks, so that the coefficient estimator can work
on shorter records between its updates while tracking. The length is BANKS in bits [2:0] of the new register
CAPTURE_LENGTH at 0x038 (*fbrx_align interface*, Registers). It is a register of its own rather than spare bits of
CTRL, because software writes CTRL as a whole word and would shorten its captures without knowing. BANKS resets to
7, and at 7 every behaviour of release 1.1 is unchanged, reset included. The change is made as an ECO on the
signed-off layout of release 1.1.

Logic
-----

BANKS is held in ``capture_length`` on the core side of ``lite_slave``, in G2. Its write decode ``length_write`` is
a register write of word 14 with strobe 0 set. The register is clocked by the core response clock gate, the one
whose enable is ``done``. That gate is open in every cycle that performs a register write, so the register needs no
gate of its own. ``rst_n`` sets BANKS to 7 with the other core registers, and ``s_axil_aresetn`` leaves it. The read
multiplexer gains word 14, which returns BANKS in [2:0] and 0 above.

``capture_ctrl`` keeps a copy, ``length_copy``, in G0 on its control clock. The copy is loaded with pair 0
(``take & armed``), and the last-pair compare takes ``pair_index[11:9]`` against it where release 1.1 compared
with 7. The copy holds the length for the whole capture, whatever the bus writes in the meantime.

``pair_index`` now restarts at 0 after the last pair. In release 1.1 it returned to 0 only by wrapping after pair
4095, so a short capture would leave the next one starting in a later bank.

The plan estimated 6 flops and about 45 gates, so about 50 cells, before hold pads and antenna diodes. Written
cell by cell against release 1.1's netlist, the change needs 24 gates besides the 6 flops, because it reuses the
register-space and write terms that release 1.1 already decodes and, since the last pair always ends in 511, clears
only bits 11 to 9 of the index.

Build
-----

The RTL of release 1.1 stays frozen, and make still rebuilds release 1.1's database. The release 1.2 changes to
the RTL, the testbench, the reference model and the vector cases are patches in ``eco/capture_length/``. Make
applies them to a copy of the tree and synthesizes the copy as the ECO's reference netlist. The ECO's bench,
mutants, coverage and equivalence all run on that copy.

The ECO script starts from release 1.1's final database, after the timing ECO stage, and goes through these steps:

1. The new cells are placed on free sites next to their loads. No cell of release 1.1 moves.
2. The new flops are made scan flops and stitched into a G2 section and a G0 section of the chains, so a chain
   still runs only from a later group into an earlier one.
3. Each new flop joins an existing gated-clock cluster only where that cluster stays at eight flops and 30 fF of
   gate load or less. Otherwise it gets a new gate, cloned like the others, on a leaf with a free slot.
4. The touched nets are routed incrementally on Metal2 to Metal5, and sign-off extracts the result. TopMetal1 is
   left out because its few tracks over the capture stack carry the clock trunks.
5. Hold is repaired on what the change touched, in every mode, on that extraction and with 0.10 ns of margin. The
   ECO stage of release 1.1 pads to only 0.05 ns, which is below the hold targets. The nets of the repair are
   rerouted incrementally.
6. Antennas are repaired and the nets routed again until none is left. The three nets from BANKS to its copy run
   an estimated 1.3 to 1.9 mm from the register file to the capture stack, so violations are most likely there.
7. The design is filled and written to GDS.

Sign-off targets
----------------

Sign-off of the ECO has its own configuration with the same locked limits. Its frozen table starts from release
1.1's final layout and keeps the ports, pins, pin order, outline, placement and clock tree. The only exceptions
are the new clock sinks and any new clock cells. The check does not count fill, and the ECO script itself fails if
a cell of release 1.1 other than a filler under a new cell is gone or has moved. The ECO has its own targets:

* No cell of release 1.1 is moved.
* At most 78 cells are added and 180 nets rerouted, twice the ECO's own estimate of 39 cells (6 flops, 24 gates, up
  to 6 hold pads and up to 3 antenna diodes) and about 90 nets (33 new ones, about 45 of release 1.1 that the new
  cells read or that are connected again, and 2 for each pad). Antenna diodes count as added cells.
* In every mode, the worst setup slack at the slow corner and the worst hold slack at the fast corner are no more
  than 0.02 ns below release 1.1's (run 14).

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.1 setup, slow
     - Release 1.1 hold, fast
     - Target setup
     - Target hold
   * - func
     - +0.542 ns
     - +0.087 ns
     - +0.522 ns
     - +0.067 ns
   * - shift
     - +5.456 ns
     - +0.103 ns
     - +5.436 ns
     - +0.083 ns
   * - capture
     - +1.266 ns
     - +0.103 ns
     - +1.246 ns
     - +0.083 ns

Budgets
-------

The six new flops bring the block to 4,464 scan flops. G2 rises from 1,434 to 1,437 (32.2%) and G0 from 1,520 to
1,523 (34.1%, under the 35% limit), while G1 keeps 1,504 (33.7%). The chains are 371 and 372 flops long. Even a
chain of 372 that took all six new flops would be 378, 1.9% longer than one of 371 and within the 5% limit. In the
layout the three G2 flops and the three G0 flops go into different chains.

The new clock sinks join clusters near their flops, and the tree must stay within 3.0 ns of insertion delay and
0.6 ns of skew. Power and static drop are budgeted as unchanged, within 0.1% of release 1.1's.


Release 1.3: spare cells
========================

Release 1.3 was not signed off and is replaced by release 1.4 (Release 1.4: spare flops held in reset). Its
plan is kept below as the record of what commit ``b23cccd`` builds, and the later section says what release 1.4
changes.

Release 1.3 adds spare cells to the final layout of release 1.2, so that a later logic fix can be made in Metal1
and above and their vias alone. No functional cell or connection changes, so release 1.3's function is release
1.2's. The clock tree and the scan chains gain the spare flops and nothing else. Releases 1.1
and 1.2 stay as they are, and make still rebuilds both.

Clusters
--------

A cluster holds 14 cells of the library that the design already uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Connection
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - D on the tie-low, RESET_B on the tie-high, CLK on a gated-clock leaf, SCD and SCE in a chain section
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - every input on the tie-low, output open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - every input on the tie-low, output open
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the cluster's own tie nets

That is 187 um2 and 49.4 um of row. Cells are named ``spare_xNN_yNN_<cell>_<n>`` after the 160 um square of the
cluster's anchor, with ``<n>`` counting the cells of one kind in that square. The gates and ties are set
dont_touch. The flop is not, because a dont_touch flop stops the tree builder of a later base-layer revision.

The spare flop is a working scan flop. A flop with a tied clock would be an unclocked register for the timer and
for every scan script (*Design review*, row 19). Its clock comes from the nearest gated-clock leaf whose gate lies
within 18 um of it, that stays at eight flops and 30 fF with it, and whose flops have at least 0.65 ns of setup
and 0.12 ns of hold slack on sign-off's extraction of release 1.2. A heavier leaf clocks its flops a few
picoseconds later, so the slack floors keep the release's timing goals. Its SCD and SCE join the chain section of
its leaf's group that gives the shortest detour, so a chain still runs only from a later group into an earlier
one. Where no such leaf lies within 18 um of the anchor, the anchor moves towards the nearest one by up to 30 um,
and where none lies within reach the cluster holds no flop.

Placement
---------

The core is divided into squares of 160 um. A square whose functional standard cells (fill, decap, antenna cells
and spares aside) cover at least 5% of its row area gets one cluster, anchored at the area-weighted centroid of
those cells. Squares under the macros and their halos have no rows and get none. Every cell of a cluster then takes
the free sites nearest the anchor, on runs of filler cells of release 1.2, so that nothing else moves.

The capture channels, the ring channel and the strips at the capture stack's west mouth and above it hold logic
that no square's cluster reaches. While any functional cell lies more than 148 um (Manhattan, cell centre) from
every spare gate, another cluster is anchored at the centroid of the densest group of such cells, within 74 um of
one of them. The 12 um kept in hand covers the spread of a cluster's gates around its anchor, and the spare check
measures the real 160 um.

A patch wire of 160 um on Metal2 to Metal4 driven by a spare ``nand2_1`` adds about 0.12 ns at the slow corner
(*Design review*, row 20). A fix on a path with less slack buffers it with the cluster's ``buf_4``.

Estimate
--------

Counted by ``scripts/spare_plan.py`` from release 1.2's final layout, before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - First plan
     - Estimate
   * - Clusters
     - about 110 (78 squares, 19 in channels, 11 in strips)
     - 108 (98 squares, 10 more for cells out of reach)
   * - Spare flops
     - about 110
     - 83 (25 clusters have no leaf within reach that qualifies)
   * - Cells
     - at most 1,700
     - 1,487
   * - Cell area
     - 22,500 um2 (3.0%)
     - 18,596 um2 (2.5% of release 1.2's 737,626 um2)
   * - Utilization
     - 53.7% to 54.3%
     - 54.1%
   * - Nets routed again
     - about 550, plus neighbours and pads
     - 523 (108 tie-low, 83 tie-high, 83 new scan hops, 83 cut scan hops, 83 clock leaves, 83 scan-enable
       nets), plus the neighbours that the router moves and 2 for each pad
   * - Hold pads
     - not given
     - up to 166, one for each new scan hop

Build
-----

The spare stage is a script on release 1.2's final database, in the manner of release 1.2's ECO:

1. The clock leaves of release 1.2 are timed on sign-off's extraction, and ``scripts/spare_plan.py`` writes the
   plan from them, the DEF and the chain file. The plan names every spare, its sites, the fillers under it, and
   each flop's leaf, scan-enable net and chain section.
2. Every placed cell is locked. The fillers under each new cell are taken out, the new cells are placed and
   connected, and the placement is checked for legality.
3. The new and touched nets are routed incrementally on Metal2 to Metal5 with Metal1 pin access, the gaps are
   filled again, and sign-off extracts the result.
4. Hold is repaired on that extraction, in every mode, on the new scan hops and on the data pins of every flop of a
   leaf that took a spare flop, with 0.11 ns of margin. Release 1.2's two new hops measured 0.081 and 0.095 ns
   before their pads.
5. Antennas are repaired and the nets routed again until none is left, and the design is filled and written to
   GDS.

A later base-layer revision would place the clusters as fixed cells after detailed placement and before the clock
tree, route their nets with the design and check their spacing on the final layout (*Design review*, row 22). The
filler and incremental-route steps serve a final database only.

Sign-off targets
----------------

Release 1.3 has its own configuration with the locked limits. Its frozen table starts from release 1.2's final
layout and keeps the ports, pins, pin order, outline, placement, clock tree and logic, except the spare cells. Its
goals:

* No cell of release 1.2 is moved or removed (fill is not counted).
* At most 1,653 cells are added, the 1,487 spares and the estimate's 166 pads, and at most 1,500 nets are routed
  again, about twice the estimate.
* In every mode, the worst setup slack at the slow corner and the worst hold slack at the fast corner are no more
  than 0.010 ns below release 1.2's (run 16).

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.2 setup, slow
     - Release 1.2 hold, fast
     - Target setup
     - Target hold
   * - func
     - +0.542 ns
     - +0.087 ns
     - +0.532 ns
     - +0.077 ns
   * - shift
     - +5.448 ns
     - +0.103 ns
     - +5.438 ns
     - +0.093 ns
   * - capture
     - +1.276 ns
     - +0.103 ns
     - +1.266 ns
     - +0.093 ns

The frozen check's logic item cannot pass as planned. Each spare flop sits between two flops of a chain, so the
flop after it takes its scan data from the spare flop, and the item counts that as a change of its logic. It
applies no functional-mode hold of ``scan_en`` and takes no exception for one item alone. In release 1.3 the
item stood in ``signoff/pending`` with the reason, and ``scripts/check_spare_splice.py`` stood in for it: every
cell of release 1.2 kept its cell and the drivers of its inputs, through the new hold pads, apart from the scan
data pins behind a spare flop, whose string of spare flops had to begin where release 1.2's scan data came from.
The item reports a real change, because release 1.2's scan patterns assume its chain order. Release 1.4 takes
the spare flops off the chains, and the script is retired.

Budgets
-------

The 83 spare flops bring the block to 4,547 scan flops. G0 rises to 1,557 (34.2%, under the 35% limit), G1 to 1,524
(33.5%) and G2 to 1,466 (32.2%, above the scan check's floor of 31.7%). The plan admits a flop only while its group
stays 0.2 points under the limit. The chains are 373 to 384 flops long, within 3% of one another, because the
plan takes a chain only while it stays within 12 flops of the shortest.

The spare flops are new sinks on leaves with a free slot, and the tree must stay within 3.0 ns of insertion delay
and 0.6 ns of skew at every corner. The spare gates do not switch. The spare flops add their clock pins in
functional mode and their shift in shift mode, under 1% of each workload, and each drop rises by under 1% of its
value. The cell area rises by 2.5%, within the outline check.


Release 1.4: spare flops held in reset
======================================

Release 1.3 (run 17g) placed its 108 clusters as planned and passed every check of ``make signoff`` but two, and
both failures come from its tie scheme rather than from the tools. The frozen check's logic item fails on the 80
design flops that take their scan data from a spare flop. Splicing a flop into a chain changes the chain order, and
with it the test logic that release 1.2's scan patterns assume, so the item reports a real change. The equivalence
checker refuses the spare flops because nothing gives them a known value after reset (*Design review*, rows 19 and
24). Release 1.4 revises the spare stage and replaces release 1.3, which was never signed off.

The clusters, with the names and places of their gates and ties, are release 1.3's, and the gates are tied as
before. What changes is how the spare flop is tied, which leaves may clock it and how far from its cluster it may
stand. Release 1.3 stays buildable from its own commit (``b23cccd``), and ``make signoff`` on the tree of commit
``0d82f99`` builds releases 1.1, 1.2 and 1.4.

Ties
----

Each spare flop is a clocked register held in reset. Its pins are connected as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Connection
   * - CLK
     - a gated-clock leaf with a free slot (Clock leaves)
   * - D, SCD, SCE, RESET_B
     - the cluster's ``sg13g2_tielo``
   * - Q
     - open

With RESET_B low the flop's Q is 0 at all times, so no data path starts or ends at it, and the timer sees an
ordinary clocked register rather than the unclocked one of *Design review*, row 19. The cluster's
``sg13g2_tiehi`` drives nothing and is left as a spare tie for a later fix. The chains, their order, the scan
ports, the ``scan_out`` gates, the scan-enable tree and release 1.2's hold pads are unchanged. No scan hop is new,
so the stage adds no hold pad.

Clock leaves
------------

A leaf has a free slot when it stays at eight flops and 30 fF or less with the spare flop, and when its worst path
has at least 0.65 ns of setup and 0.12 ns of hold on sign-off's extraction of release 1.2. These are release 1.3's
rules. One more sink adds about 5.8 fF to an ``sg13g2_slgcp_1`` leaf, which clocks its flops about 24 ps later at
the slow corner and 10 ps later at the fast one. The release's goals leave only about 10 ps below release 1.2's
worst slack, so the slack filter keeps every leaf that takes a flop far enough from the worst paths
(*Design review*, row 27). A leaf takes one spare flop at most.

A spare flop loads only while its leaf's gate is open, which matters once a fix uses it. Where several leaves
qualify, we prefer a gate that is enabled throughout functional operation. In this design those are the gates
enabled by RUN (``CTRL[0]``), which keep the datapath gates open while the engine runs. A leaf such as the
register file's opens only on bus writes.

Each new sink also moves the mean clock arrival from which sign-off counts the port budgets (*Design review*, row
28). One more sink on a leaf delays every flop on it, and the spare flop itself arrives with its leaf. Among
leaves of the same enable class, the plan therefore takes the one that adds least to the registers' summed clock
arrival in capture mode at the slow corner:

.. code-block:: text

   added = (a_leaf - a_mean) + (n + 1) * k * dC

where ``a_leaf`` is the mean arrival of the leaf's flops, ``a_mean`` that of all registers, ``n`` the leaf's
flops, ``dC`` the load that the spare flop adds (its clock pin and the leaf's wider span at 0.145 fF/um) and ``k``
4.35 ps/fF. ``k`` is the slope of the spare flops' arrival over their leaves' added load in run 18f (102 leaves,
3.4 ps residual). A leaf that arrives early and has few flops comes first, and the distance to the cluster's
centre no longer orders the leaves. The arrivals come from a timing session of their own with one corner loaded,
as sign-off times it, through the same helper that the constraints use for the port budgets.

The plan script picks the leaves in two passes. The centre of a cluster is the mean of the centres of its 13 gates
and ties.

1. Each cluster takes a leaf whose gate lies within 20 um of the cluster's centre, a RUN-enabled one first and
   then the one that adds least to the mean arrival. Its flop takes free sites next to that gate. These are the
   near flops.
2. Each cluster left without a leaf takes an unused leaf with a free slot for a far flop, a RUN-enabled one in
   reach first and then the one that adds least to the mean arrival. The flop stands apart from its cluster, on
   free sites within 20 um of the leaf's gate, provided that the site is also within 80 um (Manhattan) of the
   cluster's centre. The script keeps 1 um in hand and allows 79 um.

The plan still moves the mean: the earliest leaves in reach cannot offset the delay that every new sink adds to
its leaf. The script estimates the move at 1.35 ps from release 1.2's final layout. The same timing session on the
final layouts measured 1.84 ps for run 18f's nearest leaves and 1.51 ps for this choice (run 19b). Which register
sign-off then takes as the reference, and so the capture goal, still depends on arrivals a hundredth of a
picosecond apart (*Design review*, row 28).

In release 1.3, 25 clusters had no leaf with a free slot within 20 um and held no flop. With the far flops the
plan leaves 6 (Estimate). A cluster with no leaf in reach that passes the slack filter holds no flop, and the run
record counts them.

Estimate
--------

Counted by ``scripts/spare_plan.py`` from release 1.2's final layout, before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 plan
     - Release 1.4 plan
   * - Clusters
     - 108 (98 squares, 10 for reach)
     - 108 (98 squares, 10 for reach)
   * - Leaves surveyed
     - not given
     - 1,267
   * - Leaves with a free slot
     - not given
     - 1,034 (608 enabled by RUN)
   * - Spare flops
     - 83
     - 102 (64 near, 38 far, 58 on RUN-enabled leaves; 57 before far flops preferred RUN leaves)
   * - Clusters without a flop
     - 25
     - 6
   * - Cells
     - 1,487
     - 1,506 (1,404 gates and ties, 102 flops)
   * - Cell area
     - 18,596 um2
     - 19,802 um2 (2.7% of release 1.2's 737,626 um2)
   * - Hold pads
     - up to 166
     - none
   * - Nets routed again
     - 523, plus neighbours and 2 for each pad
     - about 500 (below)

The new nets are one tie-low net for each cluster and one leaf net for each flop, 210 in all. The router also
moves nets of release 1.2 around the new cells. Release 1.3 routed 818 nets again where it planned 523 and its
pads' nets, so we allow about 290 neighbours, which gives about 500.

Build
-----

The spare stage runs on release 1.2's final database, as release 1.3's did:

1. The clock leaves of release 1.2 are timed on sign-off's extraction, and ``scripts/spare_plan.py`` writes the
   plan from them and the DEF. The plan names every spare, its sites and the fillers under it, and for each flop
   its leaf, the gate's enable, whether it is near or far, the leaf's load and the flop's distances to the gate
   and to the cluster's centre. Its header gives the leaf table (leaves surveyed, with a free slot, taken).
2. Every placed cell is locked. The fillers under each new cell are taken out, the new cells are placed and tied,
   each flop's CLK joins its leaf, and the placement is checked for legality. The chain file is release 1.2's.
3. The new and touched nets are routed incrementally on Metal2 to Metal5 with Metal1 pin access, the gaps are
   filled again, and sign-off extracts the result.
4. On that extraction the data and scan pins of every flop on a leaf that took a spare flop are timed in every
   mode. The stage stops if one is under 0.093 ns of hold or 0.55 ns of setup. It does not pad, since the slack
   filter should leave every such pin well above both floors.
5. Antennas are repaired and the nets routed again until none is left, and the design is filled and written to
   GDS.

``make spare-layout`` then runs the sign-off command's parasitics and slack checks on the final layout and prints
the slack table, so the stage's timing is known before the whole sign-off runs. A later base-layer revision still
places the clusters as release 1.3's plan describes (*Design review*, row 22).

Scan checks
-----------

The spare flops are a population of their own in the scan check (``scripts/check_scan.py``), the scan shift
simulation and the hand-off's chain file. A flop counts as a spare only if its name is ``spare_x*``, its Q drives
nothing, and its D, SCD, SCE and RESET_B are on a tie-low of its own cluster. Such a flop never shifts, so it is
left out of the chain file, the chain lengths and the shares per edge. Any other flop off a chain fails as before,
and so does a spare flop tied otherwise. The planted faults are a spare flop with SCE on ``scan_en``, one with
RESET_B on the tie-high, one whose Q drives a pin, and a design flop taken off its chain.

The spare check (``scripts/check_spares.py``) keeps release 1.3's 160 um from every functional cell to a spare
gate. It also checks that each flop lies within 20 um of its leaf's gate and 80 um of its cluster's centre, and
that its pins are tied as above. It must fail on bad copies of the layout (``make final-spares-fault``).
``scripts/check_spare_splice.py``, which stood in for the frozen logic item in release 1.3, is retired.

Equivalence
-----------

The checker's setting for unread registers needs a reset that comes from an input or a synchronizer (run 17d),
which a tied RESET_B is not. The leaf copies of the clock gates that also clock spare flops lose their partners as
well (run 17f). We therefore prove the design without its spares. ``scripts/strip_spares.py`` copies release
1.4's final netlist with the ``spare_x*`` cells taken out, and the paired job that proves releases 1.1 and 1.2
runs on that copy unchanged (``make spare-equiv``). It pairs the final netlist with the synthesized netlist of
the same RTL, reads the clock gates as enables and allows cloned gates.

Taking the spares out is sound only if nothing outside them reads a spare cell. A structural step ahead of the
proof therefore fails if any pin outside the spare cells is driven by a spare cell. A netlist with a spare gate's
output wired to a functional pin in place of its driver must fail that step, and a planted wrong gate must fail
the proof.

Sign-off targets
----------------

``signoff/fbrx_align_spare_cells.toml`` keeps its name and the locked limits. Its frozen table starts from
release 1.2's final layout, keeps the ports, pins, pin order, outline, placement, clock tree and logic, and
excepts the spare cells alone. Its goals:

* No cell of release 1.2 is moved or removed (fill is not counted).
* At most 1,506 cells are added, the spare count, and at most 1,000 nets are routed again, twice the estimate.
* The slack goals are release 1.3's (Release 1.3: spare cells, Sign-off targets), run 16's figures less 0.010 ns
  in every mode.
* The clock skew is at most 0.6 ns.

The frozen check counts only connected cells. In release 1.3 it counted the spares and pads less the 25 open
tie-high cells. In release 1.4 every tie-high cell is open, so it is expected to count 1,398 (1,506 less 108).

Both release 1.3 rows of ``signoff/pending`` (the frozen logic item and the equivalence of the final netlist)
leave it when their checks pass, and so does the capture goal's row. Release 1.4 is signed off only by ``SIGNOFF PASS`` with the release bars and a
clean ``make signoff``.

The capture goal also moves with the port budgets' reference register, the one nearest the mean clock arrival,
which any new sink can change (*Design review*, row 28). In run 18a, with the nearest leaves, that cost every
scan-input path 10.7 ps and left capture setup 0.7 ps under its goal. The leaf order of Clock leaves moves the
mean less, and in runs 19b to 19d the goal passes by 2.3 ps. The goal is not eased.

Budgets
-------

The new clock sinks are the only change in any path, and the slack filter keeps each within the goals. The tree
gains at most 108 sinks (102 in the plan) and must stay within 3.0 ns of insertion delay and 0.6 ns of skew at
every corner. Release 1.3's 83 sinks moved insertion and skew by 3 ps at most.

The spare flops add only their clock pins, since their data and outputs never change. Each workload must rise by
under 1% of run 16's (56.48 mW functional, 35.95 mW shift), and each drop by under 1% of its value. In release 1.3
the functional workload rose by 0.5% with 83 clocked spare flops, and the shift workload by 1.5%, because shift
data passed through those flops and 10 pads. Release 1.4 has no such shift path.

The area and utilization are about release 1.3's and must stay within the outline check. The design flops stay at
4,464, all on release 1.2's 12 chains, within 5% of one another, and each group holds at most 35% of them. Hold
buffers must stay under 8% of the cell area.


Release 1.5: adaptation hold for captures
=========================================

The coefficient estimator that reads the captures needs every pair of a capture formed with one alignment state,
and it needs to read that state back afterwards. Up to release 1.4 the delay, gain and tap loops keep adapting
through a capture. Release 1.5 adds CTRL[5] ADAPT_HOLD, which freezes the three loops for a capture armed while it
is set. It is planned as a metal-only ECO on release 1.4's final layout, made in Metal1 and above with release
1.4's spare cells. Releases 1.1, 1.2 and 1.4 stay as they are, and ``make signoff`` on the tree of commit
``0d82f99`` builds them exactly.

The function below is complete in the patched RTL, the model and the testbench. The layout is not. Release 1.4
has no spare flop on a leaf that can hold the new bit (Flop choice), so the metal-only stage stops at its first
step, and release 1.5 has no layout (run 20).

Function
--------

ADAPT_HOLD is a read-write bit like CTRL[4:0]. A CTRL write with byte strobe 0 set, performed in core cycle w,
loads ``AH(w+1) = wdata[5]``. ``rst_n`` clears it, and ``s_axil_aresetn`` alone leaves it. A CTRL read returns the
written bits [5:0] at all times, also during a hold.

For each core cycle t we define::

    ah_next(t)  = (CTRL write with strobe 0 performed in t) ? wdata[5] : AH(t)
    arm(t)      = CAPTURE_START written in t, and armed(t) = 0 and capture_in_progress(t) = 0
    arm_hold(t) = arm(t) and ah_next(t)
    hold(t)     = arm_hold(t) or (AH(t) and (armed(t) or capture_in_progress(t) or capture_done(t) or CAPTURE_DONE(t)))

``arm(t)`` is the write that arms a capture. A CAPTURE_START that is ignored because a capture is armed or in
progress is no arm. ``capture_done(t)`` is the one-cycle pulse in the cycle after the last pair, and
``CAPTURE_DONE(t)`` is the sticky STATUS bit, which that pulse sets at the end of its cycle.

The hold acts on the loops in two places, and nowhere else:

* In the loop equations DELAY_ADAPT, GAIN_ADAPT and EQ_ADAPT are replaced by ``DELAY_ADAPT and not hold(t)``,
  ``GAIN_ADAPT and not hold(n)`` and ``EQ_ADAPT and not hold(n)``. So the loop filter updates ``W`` in cycle t only
  if ``pair_valid(t)`` and ``not hold(t)``, and the LMS engine takes a sample ``v(n+1)`` only if ``not hold(n)``.
* The hold-off table (Hold-off counter) gains a row. An arm with ``ah_next`` set, ``arm_hold(t)``, loads
  20 + TAPS, as an invalid observation beat does. The counter takes the larger of this and its own value, so a
  longer hold-off already running is kept.

Bus writes to DELAY, GAIN and EQ_COEF_k act as usual during a hold. They set the register, and a DELAY write can
step ``D``, which loads the hold-off counter as before. The hold changes no read-back value. DELAY, GAIN,
EQ_COEF_k, DELAY_APPLIED and the STATUS fields show the registers as they are.

With ADAPT_HOLD at 0, ``hold`` and ``arm_hold`` stay 0 and the block is exactly release 1.4. With ADAPT_HOLD at 1
and CAPTURE_DONE set by an earlier capture and not yet cleared, the loops are held even with no capture armed,
until software clears CAPTURE_DONE or ADAPT_HOLD.

Note that the hold-off counter is clocked only while ``RUN`` is 1, so an arm with ``RUN`` at 0 loads nothing. No
pair is valid until ``RUN`` returns, and the first RUN cycle loads D + 20 + TAPS, which is longer.

A held capture, step by step
----------------------------

ADAPT_HOLD is set, and the write that sets CAPTURE_START is performed in cycle T:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - What happens
   * - T - 1
     - The last cycle in which a loop update can be taken. Its ``W`` update lands at the end of T - 1, and its LMS
       sample updates the accumulator at the end of T + 2 and the coefficient at the end of T + 3.
   * - T
     - ``arm_hold`` and ``hold`` are 1. The hold-off counter is loaded with at least 20 + TAPS, so ``HO(T+1)`` is
       at least 22 at ``TAPS = 2``. The split works on the last ``W`` and may step ``D``, which loads its own
       hold-off.
   * - T + 1 to pair 0
     - ``armed`` holds the loops. Pair 0 is taken in the first cycle P0 with a valid pair and no pending step,
       at the earliest T + 21 + TAPS.
   * - P0 + 1 to L
     - ``capture_in_progress`` holds the loops. L is the cycle of the last pair.
   * - L + 1
     - The ``capture_done`` pulse holds the loops, and sets CAPTURE_DONE at the end of the cycle.
   * - L + 2 to C
     - CAPTURE_DONE holds the loops. Software reads DELAY, GAIN and EQ_COEF_k and clears CAPTURE_DONE by a STATUS
       write performed in cycle C.
   * - C + 1
     - The hold is off, and the loops may take an update in this cycle.

The load of 20 + TAPS covers every update in flight at the arm, so ``D + 20 + TAPS`` is not needed. We count from
the last cycle that can take an update, T - 1, to the first pair that carries its effect:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Update taken in T - 1
     - Reaches the pair in
     - At TAPS = 2
   * - ``W``, through ``D`` to the ring read (cycle T + 1) and then 14 + mc cycles
     - T + 15 + mc
     - T + 15
   * - ``W``, through ``s`` and ``mu`` to the Farrow (cycle T + 5), then 10 + mc cycles through the centre tap and
       TAPS - 1 - mc more through the oldest tap
     - T + 14 + TAPS
     - T + 16
   * - tap ``c_k``, applied at the end of T + 3, then 3 cycles to ``y``
     - T + 7
     - T + 7
   * - gain ``g``, applied at the end of T + 3, then 5 cycles to ``y`` through tap 0 and TAPS - 1 more through the
       oldest tap
     - T + 8 + TAPS
     - T + 10

A step of ``D`` that the last ``W`` causes happens in cycle T and reaches the pair in T + 15 + mc, which is earlier.
The latest of these is T + 14 + TAPS. The first valid pair after the load is in cycle T + 21 + TAPS or later, so
every pair of the capture, pair 0 included, comes at least seven cycles after the last update has reached every
tap. ``W`` stays fixed from T on, so ``D``, ``s`` and ``mu`` do not change after T + 1, and their four delayed copies
not after T + 4.

Pair 0 through the last pair are therefore formed with one state: ``W``, ``D``, ``s``, ``mu``, the gain and the taps
as they stand from the end of T + 4. Read after CAPTURE_DONE, DELAY, GAIN, EQ_COEF_k and DELAY_APPLIED give that
state, unless software wrote one of them in between. The loop pipelines stand still while ``RUN`` is 0, so where
``RUN`` pauses these cycles count RUN cycles.

Other cases
-----------

* ADAPT_HOLD set in the arming write (CTRL written with RUN, the adapt bits, ADAPT_HOLD and CAPTURE_START
  together): ``ah_next`` is 1 in T, so the capture is held exactly as above.
* ADAPT_HOLD cleared in the arming write: ``ah_next`` is 0, so neither the hold nor the hold-off load applies.
* Continuous mode: the capture re-arms at its last pair, so ``armed`` is 1 from L + 1 and the loops stay held
  while the captures follow one another. Only the first arm loads the hold-off. Every capture of the series is
  formed with the same state, until CONTINUOUS or ADAPT_HOLD is cleared and the last capture is acknowledged.
* ADAPT_HOLD set by a write performed in cycle S while a capture is already armed or in progress: there is no
  arm, so nothing is loaded, and the loops are held from S + 1. Updates taken up to cycle S still land. A ``W``
  update of S reaches every tap by S + 15 + TAPS, and an LMS sample of S reaches ``y`` by S + 9 + TAPS, so the
  pairs taken up to cycle S + 14 + TAPS may carry a state that differs from the held one (up to S + 16 at
  ``TAPS = 2``). Pairs from S + 15 + TAPS on are formed with the held state.
* ADAPT_HOLD cleared by a write performed in cycle X during a hold: the loops may update from X + 1. An LMS sample
  of X + 1 reaches ``y`` in X + 9, so pairs from X + 9 on may carry a new state.
* ``RUN`` at 0 during a hold: no pair is valid, so no loop updates anyway. The hold stays as long as its
  conditions do, and the first RUN cycle loads D + 20 + TAPS as usual.
* ``rst_n`` clears ADAPT_HOLD with the rest of CTRL and ends any capture, so the hold ends with the reset.
  ``s_axil_aresetn`` alone leaves ADAPT_HOLD, the capture and the hold as they are.

Logic
-----

ADAPT_HOLD is one flop in ``lite_slave`` on the core clock, loaded with CTRL[4:0]. ``lite_slave`` already has
``armed``, ``capture_in_progress``, ``capture_done`` and the sticky bits, so it forms ``arm_hold`` and ``hold``
from them and the command registers. The hold gates the three adapt enables only on their branch toward the
loops (``delay_adapt``, ``gain_adapt`` and ``eq_adapt``). The CTRL read mux stays on the flops' outputs, so a CTRL
read during a hold returns the written value (0x2F with RUN, the three adapt bits and ADAPT_HOLD set).
``arm_hold`` joins the hold-off counter's load condition in ``delay_loop`` as a fifth load with the observation
gap's value. The RTL patch is written in this form, so that a netlist change made in the same form is the same
function, gate for gate.

Estimate: one flop, a ``mux2_1`` for its load where its leaf opens on more than CTRL writes, about 5 gates for
``hold``, 2 for ``arm_hold``, 1 or 2 into the hold-off load, 3 gate pairs for the enables and about 10 for the
read-back bit in ``core_rdata[5]``'s input, about 30 spare gates in all, plus hold pads.

Flop choice
-----------

The new flop must load on every CTRL write, so its leaf's gate enable must be 1 in every core cycle that performs
a CTRL write with strobe 0. Moving a spare flop's CLK to another leaf would change the clock tree, so only a spare
flop already on such a leaf can serve. From ``lite_slave``, these gates qualify:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Gate
     - Enable
     - Flop's D
   * - ``u_lite.u_ctrl_gate``
     - CTRL write with strobe 0
     - ``cmd_wdata[5]`` directly
   * - ``u_lite.u_core_response_gate``
     - ``done``, 1 in every cycle that performs a register access
     - the spare ``mux2_1``, selected by the CTRL write with strobe 0
   * - ``u_lite.u_core_control_gate``
     - a change of the handshake state, 1 in every cycle with ``cmd_valid``, since ``accept`` is 0 then
     - the spare ``mux2_1``, as above

The command registers' gate ``u_lite.u_command_gate`` does not qualify. It opens on ``accept``, in the cycle before
the command is performed, and is closed in the cycle that performs it. A RUN-enabled leaf never qualifies, since a
CTRL write with RUN at 0 would be lost.

Release 1.4's spare list places 102 spare flops, 58 of them on RUN-enabled leaves. The only two in ``lite_slave``
(``spare_x07_y08_sdfrbpq_1_0`` and ``spare_x08_y08_sdfrbpq_1_0``) sit on leaves of ``u_lite.u_command_gate``, and
none sits on a leaf of the three gates above. ``scripts/hold_flop.py`` makes this query on the final DEF and the
spare list. It finds no qualifying flop, so the stage stops there, as the plan requires, and no cell or wire of
release 1.4 is touched (run 20). Release 1.5 needs a spare flop on one of the three gates' leaves, which only a
new base-layer revision can place. Until then it is open.

Metal-only build
----------------

``eco/adapt_hold/`` holds the RTL, testbench, model and case changes as one set of patches. ``make`` applies it after
``eco/capture_length/`` to a further copy of the tree, synthesizes that copy as the ECO's reference netlist and runs
the ECO's bench, mutants, four-state bench and equivalence on it.

Had a flop qualified, the stage on release 1.4's final database would follow the integration notes' steps of a
metal-only fix:

1. Every cell is locked, and only spare cells are connected, chosen by query near the nets that they join. No cell
   is added, removed, moved or resized, and the fill stays.
2. The flop's D goes to the new logic, its RESET_B to the core reset net of its neighbours, and its SCD and SCE into
   the chain next to a flop on its own leaf, with SCE on that flop's scan-enable net. Both new scan hops are padded
   with ``buf_4`` or ``inv_2`` pairs as needed, since release 1.3's hops measured down to 0.065 ns of hold before
   pads.
3. Only the touched nets are routed. Every other net, the clock nets included, is held as special wiring in a
   scratch session from the DEF, the touched nets are routed on Metal1 to Metal5, and their wiring is spliced into
   the patched DEF. A touched net that cannot route frees the fewest neighbours, never a clock net.
4. Every touched path whose slack was under 0.65 ns before the change is buffered with a cluster's ``buf_4``,
   since a 160 um patch wire from a spare ``nand2_1`` costs about 0.12 ns at the slow corner. The result is judged
   on sign-off's extraction against the goals.
5. Antennas are repaired by routing only, and the GDS is written as a new variant of the flow.

``scripts/check_clock_wiring.py`` compares every clock net's wiring with release 1.4's and must fail on a planted
moved clock wire (``make clock-wiring-fault``), and the stage times the mean clock arrival and the port budgets'
reference register before the whole sign-off.

Scan checks
-----------

A used spare flop counts as a design flop: on a chain, in the chain file and in the shares. The spare population
shrinks by exactly the used cells, and a used spare off the chains fails the scan check. The chain that takes the
flop is one flop longer, so the chains run from 371 to 376 flops, 4,465 design flops in all, and no group holds
more than 35% of them. The scan scripts of release 1.4 already count a used spare flop this way. ``make used-spare-fault`` uses
one spare flop as a register in a copy of release 1.4's final netlist and chain file, spliced next to a flop on its
own leaf, and the scan check counts 4,465 design flops and 101 spares with that chain one flop longer. The same flop
left off the chains fails the scan check, the shift simulation's input stage and the hand-off chain writer.

Equivalence
-----------

The paired job runs on a copy of the final netlist with the unused ``spare_x*`` cells taken out after the
structural step, against the ECO's synthesized netlist. The used cells keep their instance names, and the used flop
is paired with the RTL's ADAPT_HOLD register by a written correspondence. A planted wrong gate in the ECO logic must
be refuted. The ECO's synthesized netlist is proved against the patched RTL by ``make hold-equiv-synth``, which runs.
The layout's job cannot run, since there is no layout.

Sign-off targets
----------------

``signoff/fbrx_align_adapt_hold.toml`` includes the locked limits. Its frozen table starts from release 1.4's final
layout and keeps the ports, pins, pin order, outline, placement, base layers and clock tree, with no exceptions. Its
goals:

* No cell is added, removed, moved or resized.
* At most twice the estimated nets are routed again (the estimate is written in the run record before a run).
* In every mode the worst setup at the slow corner and the worst hold at the fast corner are at most 0.010 ns below
  release 1.4's (run 19d): func 0.531828 / 0.076596, shift 5.437458 / 0.092556, capture 1.258727 / 0.092553 ns.
* The clock skew is at most 0.6 ns.
* Power and drop within 1% of run 19d (56.86 mW functional, 36.19 mW shift).

Release 1.5 is signed off only by ``SIGNOFF PASS`` with the release bars and a clean ``make signoff``. Without a
layout, every layout check of this configuration fails, and ``signoff/pending`` lists them with that cause.

Budgets
-------

The new paths run from registers in ``lite_slave`` and ``capture_ctrl`` (the ``armed`` and ``capturing`` legs start
at the capture stack's west mouth) to the hold gates, and on to the delay loop's and the LMS engine's enables and
the hold-off load. No sink and no clock wire would change, so insertion, skew and the port budgets' reference
register would stay release 1.4's. Scan: 4,465 design flops, the longest chain 376 against the shortest 371
(1.3%). Power and drop within 1% of run 19d. Area unchanged, since no cell is added.


Release 1.6: repairs on a new layout
====================================

Release 1.6 repairs seven faults found in release 1.4's function (*Design review*, rows 36 to 41) and the shift
power workload (row 42). The repairs reach the bus side, the capture controller, the timing detector, the delay
loop and the LMS engine, far more than spare cells can carry, so release 1.6 is made from the RTL again, with the
flow of release 1.1 on its frozen outline: the same die and core, macro places, pin places, power grid, supply
taps, shift groups, chain rules and constraints. ``rtl/`` now holds release 1.2's capture length with the repairs,
and ``make signoff`` builds release 1.6 alone, from synthesis to GDS, with the ECO stage on sign-off's extraction
and the whole sign-off of ``signoff/fbrx_align.toml`` under the block's own limits.

Release 1.6 has no spare cells and no ADAPT_HOLD. Release 1.4's spare stage and release 1.5's patches are kept in
the tree as they were (``flow/spare_cells.mk``, ``eco/``, ``signoff/fbrx_align_spare_cells.toml`` and
``signoff/fbrx_align_adapt_hold.toml``) and run on the tree of commit ``0d82f99``. The release 1.5 model patch no
longer applies to the repaired model.

What changed
------------

* Capture memory (row 36). An armed capture does not take pair 0 while a read of bank 0 waits for its bank, so a
  read during a one-bank continuous series is answered within 512 cycles and its access (Pairs, capture and
  stream).
* Core reset and the bus side (row 37). The core reset takes effect one core cycle after the bus edge that sees
  its request, the readies are masked from that edge, and every transfer held whole and unanswered when the reset
  takes effect ends with SLVERR and read data 0. The core synchronizer has two more flops behind its two-flop chain
  (Resets).
* Rounding (row 38). Every shifted increment that a loop integrates or adds rounds to nearest (Loop filter, LMS
  engine).
* Timing detector (row 39). A power early-late detector replaces Re(diff * conj(dref)) (Timing detector).
* Gain loop and taps (rows 40 and 41). The centre tap is never adapted, and the gain's error is turned back by the
  centre tap's quadrant (LMS engine).
* Shift groups. The pair stream's 66 output registers move to G1, since the smaller detector and LMS engine left G0
  over 35% (Groups).
* Shift power (row 42). The bench fills every chain before the power window, which then holds 400 shift cycles of
  random data, and ``scripts/shift_toggles.py`` measures the toggle share on the power run.

Targets
-------

Release 1.6 is held to the block's own limits, as release 1.1 was, and to the own checks of ``make signoff``: scan
shares and chains, the shift-hold proof, the scan shift simulation, clock insertion and skew at every corner, hold
buffers, the frozen outline (``make final-outline`` compares die and core with it), supply taps, the four-state
reset check, the toggle share of the shift window, equivalence of the final netlist and the hand-off's model
comparison. It has no frozen or goals table of its own, because nothing of release 1.4's layout is kept but the
outline and the flow's inputs.

