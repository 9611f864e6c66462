==========================
Jishui-FLM Specification
==========================

----------
1. Design
----------

1.1 Function
~~~~~~~~~~~~

Jishui-FLM is the spread-spectrum forward-link modulator of the data-relay
ground terminal, built with eight users and, as a derivative, with twelve
(Section 17). The baseband sends every user's chips already
pulse-shaped, at four samples per chip with 8-bit I and Q, interleaved with
trajectory segments on one 64-bit AXI4-Stream. The block resamples each user's
samples at that user's own code phase with a cubic Lagrange Farrow
interpolator, scales the result by a 12-bit gain, sums the users and
hands one 16-bit complex sample per core clock to the DAC transport.

The ingress in the top splits the stream by beat kind. Sample beats are
written into the addressed user's chip buffer in its slice. Segment beats are
paired and written into the user's queue in the segment store. The segment
loader stages the head of each queue in the user's slice ahead of the strobe
that the segment is tagged for, and at that strobe every phase generator swaps
to its staged segment in the same clock.

In every core clock each user's phase generator steps phase, rate and
rate-of-rate. The integer part of the phase selects a four-sample window from
the chip buffer and the fraction steers the interpolator. The gain scales the
interpolated sample, and the slice hands it to the adder tree at the centre of
the die, which sums all users, saturates to 16 bits and drives ``dac_i`` and
``dac_q``. Underrun, write-over-read, missed epochs, late segments and ingress
errors are flagged in sticky status registers on the register ring, which also
carries the user enables. Nothing ever stalls the DAC or the ingress.

1.2 Levels and units
~~~~~~~~~~~~~~~~~~~~

The block has two levels. Four identical hardened slices (``flm_slice``,
instances ``u_slice0`` to ``u_slice3``) each serve ``USERS_PER_SLICE`` users,
so the block has U = 4 x ``USERS_PER_SLICE`` users. User u (0 to U-1) is
served by slice u / ``USERS_PER_SLICE`` (integer division) in lane
u mod ``USERS_PER_SLICE``. The top (``jishui_flm``) holds the ingress, the
segment store and loader, the epoch distribution, the adder tree and the ring
node.

The value is set once, as ``USERS_PER_SLICE`` in the package ``flm_pkg``,
which takes it from the define ``FLM_USERS_PER_SLICE`` when a build starts.
Without the define it is 2 (U = 8), the released design. The twelve-user
derivative is built with 3 (Section 17). The parameters of the top and of the
slice both default to the package value.
The slices are instantiated without a parameter override, because a hardened
block is built once at its default and sign-off does not allow its parameters
to be overridden. Elaboration of the top stops if its own parameter differs
from the package value or lies outside 2 to 4. The RTL elaborates and
synthesizes at 2, 3 and 4 (Section 1.3).

The units are listed below in data-flow order. Each is one module in its own
file.

===== ====================== =========== ===================================================
Level Unit                   Clock       Function
===== ====================== =========== ===================================================
top   ``flm_ingress``        axis        stream sink, beat decode, chip write bus to the
                                         slices, segment pairing and queue writes
top   ``flm_segment_store``  axis, core  two SRAMs as one 128 x 128-bit store, 16 queues of
                                         8 entries, Gray-coded pointers
top   ``flm_segment_loader`` core        stages each user's next segment in its slice
top   ``flm_epoch``          core        strobe capture, epoch counter, distribution to the
                                         slices at equal depth
slice ``flm_chip_buffer``    axis, core  one SRAM of 128 chips per user, write count,
                                         window validity, underrun and write-over-read
slice ``flm_phase_gen``      core        phase, rate and rate-of-rate accumulators,
                                         staging register, swap
slice ``flm_window``         core        four-sample window from buffer words
slice ``flm_farrow``         core        cubic Lagrange Farrow in Horner form, three
                                         multipliers each for I and Q
slice ``flm_gain``           core        12-bit gain, rounding, lane output register
top   ``flm_sum_tree``       core        U complex inputs, adder levels,
                                         saturation, DAC register
top   ``flm_ring_node``      ring        ring node, registers, crossings to the other
                                         domains
===== ====================== =========== ===================================================

The SRAM macro, the clock-gate cell and every synchronizer are used only
through their wrappers (``flm_sram_128x64``, ``flm_clock_gate`` and
``flm_sync``).

1.3 Size
~~~~~~~~

The block was planned at about 128,000 cells as placed. The synthesized size
at each value of ``USERS_PER_SLICE`` is listed below, in cells as counted by
the synthesis script (``flow/synth.tcl``). The top's count includes the four
slices, which are black boxes there, and its two SRAMs as one cell each.

=================== ===== =========== ========= ==============================
``USERS_PER_SLICE`` Users Slice cells Top cells Whole design (4 slices + top)
=================== ===== =========== ========= ==============================
2                   8     35,273      6,644     147,736
3                   12    52,527      8,899     218,997
4                   16    70,509      10,826    292,862
=================== ===== =========== ========= ==============================

The four-user row was synthesized once, when the size was chosen
(``runs/two_users.rst``).

Two users per slice come nearest to the planned size, so the block is built
with two. The twelve-user derivative of Section 17 is built with three from
the same RTL. The three-user layout came to about 232,000 cells as placed and
routed (runs slice_route_3 and top_route_4). At two users the routed slice
holds 37,864 cells with its 420 spare gates, not counting its 1,408 tap
cells, and the routed top 7,871 (run release_4), which makes
4 x 37,864 + 7,871 = 159,327 cells.

No unit was reduced to reach this size. Every user keeps a chip buffer of 128
chips. The segment store keeps its two 128 x 64 SRAMs with a queue region for
each of the 16 user numbers. The interpolator stays a cubic Farrow followed by
a 12-bit gain, and the sum stays a saturated 16-bit sample, one per core clock
to the DAC.

------------------------------
2. Clocks, resets and modes
------------------------------

2.1 Clocks
~~~~~~~~~~

The three clocks are asynchronous to one another in functional mode. Their
periods are listed below.

============ ============================= ========== =====================================
Clock        func                          scan_shift Contents
============ ============================= ========== =====================================
``clk_core`` 868 ps (1.152 GHz), 833 ps in 10 ns      phase generators, SRAM read side,
             the 1.2 GHz revision                     interpolators, tree, DAC, epoch,
                                                      segment loader
``clk_axis`` 1,666 ps (600 MHz)            10 ns      stream sink, splitter, SRAM write side
``clk_ring`` 10 ns (100 MHz)               10 ns      ring node
============ ============================= ========== =====================================

Clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. Setup
and hold are signed off at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV
on cells and nets and 10% on SRAM instances.

2.2 Reset structure
~~~~~~~~~~~~~~~~~~~

``rst_core_n``, ``rst_axis_n`` and ``rst_ring_n`` are asynchronous and active
low. Each pin feeds only a two-stage synchronizer in every domain that it
resets. The synchronizer is two plain flip-flops that take the pin as data.
Every other flip-flop has a synchronous reset, or none in pure datapath
registers, because no ASAP7 scan flip-flop has an asynchronous reset. A
domain's clock must therefore run while its reset is asserted.

A domain enters its reset state at most four of its own edges after the pin
falls (two synchronizer stages, one more if the first stage goes metastable,
one edge for the synchronous reset to act). It leaves reset two or three of its
own edges after the pin rises. The slice synchronizes its raw pins itself and
the top synchronizes its own copies, so a slice and the top may leave reset one
edge apart. The top presents no transfer at a slice pin earlier than two
edges after its own release, which covers that difference.

The reach of each reset is listed below.

=============== ====== ===========================================================
Reset           Domain What it resets there
=============== ====== ===========================================================
``rst_axis_n``  axis   all of the axis domain
``rst_axis_n``  core   the core side of the axis-to-core crossings: chip-buffer
                       count synchronizers and their validity state, the
                       segment queue read side, the loader, the staged
                       segments and every user's ``live`` state
``rst_core_n``  core   all of the core domain
``rst_core_n``  axis   the segment queue write side with any half-received
                       segment, so that both pointers of every queue restart
                       together, and ``s_axis_tready``
``rst_core_n``  ring   the ring side of the core-to-ring status and epoch
                       crossings
``rst_ring_n``  ring   all of the ring domain
``rst_ring_n``  core   the core side of the ring crossings: enable synchronizer
                       outputs and the status request flags
=============== ====== ===========================================================

2.3 Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An axis reset empties every chip buffer and every segment queue by setting the
write counts and pointers to zero. Every user loses ``live`` and outputs zero,
without a status flag, until its next swap to a staged segment. Staged segments
are dropped. The core keeps running, the epoch counter keeps its value and the
DAC keeps sending samples. Sample numbering restarts at zero with the first
chip accepted after the reset, so segments sent after it must use the new
numbering.

A core reset clears the phase generators, the lane pipelines, the loader, the
staged segments, the epoch counter (to 0), the sum tree and the DAC output
(``dac_i`` and ``dac_q`` 0, ``dac_valid`` 0). It empties every segment queue.
The chip buffers keep their contents and write counts, because the axis side
is not reset, so the phases of later segments keep their meaning. The sticky
status registers are ring registers and keep their bits.

A ring reset returns every ring register to its reset value.
``USER_ENABLE`` becomes 0, so every user is disabled and its output is
cleared. The status bits are cleared, ``ring_out_valid`` is 0, and ring beats
that arrive during the reset are dropped, not forwarded.

Every crossing and what each reset alone does to it are listed below. A
pointer or count that jumps to zero at a reset changes several Gray bits at
once, so the receiving side is held in reset until its synchronizer has settled
at the new value. Section 2.5 sizes each reset for this.

==================================================== ============================= ============================= =============================
Crossing                                             Axis reset alone              Core reset alone              Ring reset alone
==================================================== ============================= ============================= =============================
chip write count, axis to core (Gray, per user)      count 0, core side held in    count kept, core side         not touched
                                                     reset until it reads 0, users resamples it
                                                     lose ``live``
chip buffer data, axis to core                       contents left, unused         contents and count kept       not touched
segment queue write pointer, axis to core (Gray)     both pointers 0, queue empty, both pointers 0, queue empty, not touched
                                                     store left                    store left
segment queue read pointer, core to axis (Gray)      as above                      as above                      not touched
core reset into axis (``rst_core_n`` synchronizer)   not touched                   ``s_axis_tready`` low, queue  not touched
                                                                                   write side reset
``USER_ENABLE``, ring to core (per-bit two-flop)     not touched                   lane enables 0 during the     register 0, every user
                                                                                   reset, then follow the        disabled within the crossing
                                                                                   register again                latency
core status events, core to ring (per-bit handshake) not touched                   pending events dropped, both  pending events dropped, both
                                                                                   sides cleared, sticky bits    sides cleared, sticky bits
                                                                                   kept                          cleared
axis status events, axis to ring (per-bit handshake) pending events dropped on the not touched                   ring side cleared, sticky
                                                     axis side                                                   bits cleared, an event still
                                                                                                                 offered sets its bit after
                                                                                                                 the reset
epoch counter, core to ring (Gray)                   not touched                   counter 0, ring side held in  ring side resamples it
                                                                                   reset until it reads 0
==================================================== ============================= ============================= =============================

The axis status events (``SEG_OVERFLOW``, ``BAD_DEST``, ``FORMAT_ERROR``) are
the only ones whose sender is not reset by the ring reset. An event that the
axis side is still offering when the ring reset begins sets its bit at the
third ring edge after ``rst_ring_n`` rises (the fourth if the synchronizer's
first stage goes metastable). Every handshake is four-phase and level
based, and a sender waits for its acknowledge to fall before it offers a new
event, so no reset of one side alone can hang a handshake.

2.4 Ports in reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is 0 while the axis domain, or the core domain as seen
through its synchronizer in the axis domain, is in reset. It falls no later
than the ingress logic enters reset and rises no earlier than the edge after
both have left it. ``dac_valid``, ``dac_i`` and ``dac_q`` are 0 while the core
is in reset, and ``epoch_strobe`` is ignored. Ring beats are dropped while the
ring domain is in reset. The bounds seen at the ports are given in the
interface specification.

2.5 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock must run during a reset. The minimum length of each pin's low
pulse and its derivation are listed below.

=============== ======================== ==============================================================
Reset           Minimum                  Derivation
=============== ======================== ==============================================================
``rst_axis_n``  16 ``clk_axis`` periods  The longest chain is the zeroed write count and write pointer
                (26.7 ns)                reaching the core. The axis domain is in reset after at most
                                         4 of its edges (6.7 ns), and the new values cross in at most 3
                                         core edges (2.6 ns). The core side must still be in reset then,
                                         which a pin low for 9.3 ns (5.6 periods) ensures even before
                                         the core side's own release delay is counted. The read
                                         pointer's path back (3.5 ns plus 3 axis edges, 8.5 ns) is
                                         shorter. 16 periods keep a margin of almost three times.
``rst_core_n``  4 ``clk_ring`` periods   The slowest domain that the core reset reaches is the ring. Its
                (40 ns)                  synchronizer needs the pin low across two ring edges to capture
                                         it without relying on a metastable first stage, and one more
                                         edge to act (30 ns). The epoch counter and the request flags
                                         are zero 3.5 ns after the pin falls and have settled through
                                         the ring synchronizers 30 ns later, before the ring side leaves
                                         reset at least 20 ns after the pin rises. The axis write side
                                         needs only 6.7 ns. One period is added as margin.
``rst_ring_n``  4 ``clk_ring`` periods   The ring domain needs three periods to capture and act, as
                (40 ns)                  above. The core side of the enable and status crossings is in
                                         reset after 4 core edges (3.5 ns). One period is added as
                                         margin.
=============== ======================== ==============================================================

2.6 Modes
~~~~~~~~~

In ``func`` the three clocks run at the periods of Section 2.1 and
``scan_en`` and ``scan_mode`` are 0. In ``scan_shift`` all three clock pins are
driven at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, and every clock gate
passes its clock through its test enable. The chains are described in
Section 15.

---------------
3. Data formats
---------------

3.1 Sample beats
~~~~~~~~~~~~~~~~

A sample beat (``s_axis_tuser`` = 0) carries one chip of user ``s_axis_tdest``,
which is four samples. Bits [16k+15:16k] of ``s_axis_tdata`` hold sample 4c+k
of chip c (k = 0 to 3, sample 0 earliest). Within a sample, bits [7:0] are I and
bits [15:8] are Q, both signed two's complement. ``s_axis_tlast`` is ignored on
sample beats. Samples are numbered per user from zero, counting every sample
written since the last axis reset, modulo 2^16.

``s_axis_tdest`` carries user numbers 0 to 15. Numbers U to 15 (8 to 15 at
the default) have no lane, and beats for them are discarded with
``BAD_DEST``.

3.2 Segments
~~~~~~~~~~~~

A segment is 128 bits sent as two segment beats (``s_axis_tuser`` = 1) of the
same ``s_axis_tdest``. The first beat has ``s_axis_tlast`` = 0 and carries
bits [63:0], the second has ``s_axis_tlast`` = 1 and carries bits [127:64].
The interface specification gives the outcome of every other sequence. The
fields are listed below.

========== ========== ===========================================================
Bits       Field      Format
========== ========== ===========================================================
[43:0]     phase      unsigned 16.28 fixed point, in samples (integer [43:28],
                      fraction [27:0])
[81:44]    rate       unsigned, in units of 2^-40 samples per core clock, so always
                      below 0.25
[101:82]   accel      signed two's complement rate-of-rate, in units of 2^-50
                      samples per core clock squared
[113:102]  gain       unsigned 12 bits
[121:114]  epoch tag  number of the strobe at which the segment is to be applied
[127:122]  reserved   written as 0, ignored
========== ========== ===========================================================

3.3 Phase, rate and rate-of-rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each user's phase generator holds the registers below.

========= ====== ================== =============================================
Register  Width  Format             Unit
========= ====== ================== =============================================
P         44     unsigned 16.28     samples
R         48     unsigned           2^-50 samples per core clock
A         20     signed             2^-50 samples per core clock squared
G         12     unsigned           gain (Section 5.3)
========= ====== ================== =============================================

In every core clock the registers update as

.. code-block:: text

   P <= (P + (R >> 22)) mod 2^44
   R <= (R + sext(A))   mod 2^48

At a swap they load the staged segment instead, with P taking the phase, R the
rate shifted left by 10, A the accel and G the gain. The integer part
n = P[43:28] has 16 bits, nine that address the 512 samples of the buffer and
seven lap bits. The fraction is mu = P[27:16], truncated to 12 bits. The rate
resolution is 2^-40 samples per clock (1.09 mHz at 1.2 GHz) and the largest
rate-of-rate is 2^-31 samples per clock squared. R wraps modulo 2^48, so the
baseband must keep a trajectory's rate within 0 and 0.25 samples per clock
over the life of its segment. The result of a wrap is bit exact but carries no
meaning.

--------------
4. Rate limits
--------------

4.1 Per user
~~~~~~~~~~~~

One user's rate is below 0.25 samples per clock, which the 38-bit rate field
enforces at every swap. The window therefore moves by at most one sample per
clock and enters a new buffer word at most once in four clocks.

4.2 Aggregate
~~~~~~~~~~~~~

All users share the ingress. One beat per ``clk_axis`` period carries four
samples, so the ingress delivers 4 f_axis / f_core samples per core clock.
Each segment occupies two beats, the slots of eight samples. With sigma
segments per core clock over all users, the rates must satisfy

.. code-block:: text

   sum of r_u  <=  4 f_axis / f_core  -  8 sigma     (samples per core clock)

Before segment beats this gives the figures below.

=========== ======================== =========================
f_core      4 f_axis / f_core        Each of eight users
=========== ======================== =========================
1.152 GHz   2.083                    0.260
1.2 GHz     2.000                    0.250
=========== ======================== =========================

With eight segments every 2,000 core clocks (sigma = 0.004) the segment beats
take 8 sigma = 0.032 samples per clock, so eight equal users at 1.2 GHz may
run at up to 0.246 each, just under the per-user limit of 0.25 samples per
clock. At 1.152 GHz the same load leaves 0.256 for each user, so there the
per-user limit binds first. The aggregate limit holds only for a stream that
presents a beat in every ``clk_axis`` cycle. At the limit a gap in the
stream is never made up, so every gap of G ``clk_axis`` cycles costs the
users the 4G samples that it would have carried, about G/2 from the buffer of
each of eight users and G/3 from each of twelve, for good. Below the limit a gap is made
up at the spare rate, and the buffer's 480 samples (1,920 clocks at 0.25
samples per clock) bound the gaps that can stand before it is refilled. The
sustained workload sends four segments per user in its 10,025 clocks
(sigma = 0.0032) and offers 1.972 samples per core clock against the limit of
1.974, with a beat in every ``clk_axis`` cycle. Because a buffer never gains
on its user at the limit, each buffer starts twelve words (48 samples) ahead,
and the case generator checks that every user keeps at least 8 samples of lead
through each two-beat-per-user segment burst (29 at the lowest).

-------------
5. Arithmetic
-------------

5.1 Window
~~~~~~~~~~

The output sample at phase P uses the buffered samples n-1, n, n+1 and n+2 of
its user (xm1, x0, x1 and x2) and the fraction m = mu (0 to 4095). I and Q are
computed separately in the same way.

5.2 Farrow interpolator
~~~~~~~~~~~~~~~~~~~~~~~

The function rnd(v, s) is (v + 2^(s-1)) >>> s with an arithmetic shift, which
rounds half up. The interpolator computes, bit exact,

.. code-block:: text

   c3 = x2 - xm1 + 3*x0 - 3*x1
   c2 = 3*xm1 + 3*x1 - 6*x0
   c1 = 6*x1 - 2*xm1 - 3*x0 - x2
   c0 = 6*x0
   h2 = 256*c2 + rnd(c3*m, 4)
   h1 = 256*c1 + rnd(h2*m, 12)
   h0 = 256*c0 + rnd(h1*m, 12)

The coefficients are six times the cubic Lagrange coefficients, and m is the
fraction in units of 2^-12, so h0 = 1536 y for the interpolated sample y. At
m = 0, h0 is exactly 1536 x0.

5.3 Gain, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The user output is

.. code-block:: text

   u = sat16(rnd(h0*G, 15))

where sat16 clamps to [-32768, 32767]. One unit of G scales the interpolated
sample by 3/64, so G = 4095 gives 191.95 output units per input unit. Because
h0 stays within -245,568 and 244,032, u stays within -30,689 and 30,497 and
the clamp in the user stage never acts. It may be left out of the RTL without
changing a bit.

5.4 Sum and DAC
~~~~~~~~~~~~~~~

``dac_i`` is sat16 of the sum of the U users' u_i, and ``dac_q`` likewise.
The adder tree has ceil(log2 U) registered levels, 3 at eight users and 4 at
twelve or sixteen. A node without a partner at the end of a level is
registered through unchanged, so every user has the same latency. Adder
level l is 16 + l bits wide, which holds 2^l full-scale 16-bit inputs, so no
level can wrap. At eight users the sum is therefore 19 bits wide before
saturation, and the users reach at most 8 x 30,689 = 245,512 in magnitude. A
disabled or not yet aligned user contributes 0.

5.5 Widths
~~~~~~~~~~

Every intermediate is held in the width below. The minimum and maximum are
exact over all sample values and fractions, with G = 4095 for the gain
product, and the last column is the width that this range needs. The sum is
given for eight users and for the twelve of the derivative (Section 17). No
intermediate can wrap.

=========== ========== ================ ================ ======
Value       Width      Minimum          Maximum          Needs
=========== ========== ================ ================ ======
c3          12 signed  -1,020           1,020            11
c2          12 signed  -1,530           1,530            12
c1          12 signed  -1,530           1,530            12
c0          12 signed  -768             762              11
c3*m        25 signed  -4,176,900       4,176,900        23
h2          21 signed  -391,680         391,680          20
h2*m        34 signed  -802,161,984     802,161,984      31
h1          22 signed  -440,640         440,640          20
h1*m        35 signed  -1,604,126,160   1,604,126,160    32
h0          22 signed  -245,568         244,032          19
h0*G        35 signed  -1,005,600,960   999,311,040      31
u           16 signed  -30,689          30,497           16
sum, U = 8  19 signed  -245,512         243,976          19
sum, U = 12 20 signed  -368,268         365,964          20
=========== ========== ================ ================ ======

The product widths are the full widths of the operands (12 plus 13 bits, 21
plus 13 and 22 plus 13). A narrower register down to the needed width gives
the same bits. Each multiply stage keeps its radix-4 Booth product as a sum
word and a carry word, and the add stage that follows adds both to the
coefficient term, which carries the rounding constant in its zero low bits,
in one carry-propagate adder. The gain product is built the same way.

---------------
6. Chip buffers
---------------

6.1 Organisation
~~~~~~~~~~~~~~~~

Each user has one 128 x 64 SRAM. Word w holds chip c with c mod 128 = w, in the
beat's layout. The write side runs on ``clk_axis`` and writes full words. The
read side runs on ``clk_core``. The write count W counts chips written since
the axis reset in 14 bits, and Ws = 4 W counts samples in 16 bits. W crosses to
the core Gray-coded through a two-flop synchronizer and one more register.
The synchronized count Ws_sync counts a chip from the third core edge after
its write edge (the fourth if the synchronizer's first stage goes
metastable), so it lags the written count by more than 2 and at most 4 core
clocks.

6.2 Window validity
~~~~~~~~~~~~~~~~~~~

For the sample at integer phase n, the distance

.. code-block:: text

   d = (Ws_sync - n) mod 2^16, read as a signed 16-bit number

is judged in every clock. The window is valid when 3 <= d <= 480. Below 3 is an
underrun, because sample n+2 has not been written. Above 480 is a
write-over-read, because sample n-1 is about to be overwritten.

The lower bound needs no margin. Ws_sync only counts chips whose write edge
lies more than two core clocks in the past, so every sample that a valid
window uses is already in the SRAM when it is read.

The upper bound keeps 32 samples of margin. Sample n-1 can be overwritten once
the written count reaches n+512. The written count runs ahead of Ws_sync by the
synchronizer lag (at most 4 core clocks), and the SRAM reads of a sample follow
its judgement by at most 2 core clocks. These 6 core clocks (5.2 ns at 868 ps)
hold at most 4 ``clk_axis`` edges, so at most 4 chips (16 samples) can be
written to one user in that time. A valid window therefore has at most 496
samples between n and the written count, 16 samples short of an overwrite.

After an axis reset no sample below index 0 exists, and the modulo distance
cannot show that. Until 128 chips (512 samples) have been written after the
axis reset, a window is therefore also an underrun when n = 0 or n lies past
the written count. The flag that records the first 128 chips is cleared only by
the axis reset, so it survives a core reset together with the chips.

The window unit must never use data that it read from a word before the count
it was judged against covered that word's samples. It re-reads such a word.
In the two cycles after a swap the new trajectory's first two reads compete
with the old trajectory's last read for the one read port, and the window unit
must resolve that without changing a sample of either trajectory.

6.3 Lost latch and status
~~~~~~~~~~~~~~~~~~~~~~~~~

Validity is judged only while the user is ``live``. The first invalid window
sets the user's ``lost`` latch. A lost user outputs zero until its next swap to
a staged segment, which clears the latch, and validity is then judged afresh
in every clock. A swap that finds nothing staged does not clear it.

Entering ``lost`` raises one event for the lane, an underrun if d < 3 (or the
window lies outside the first 512 samples, Section 6.2) and a write-over-read
otherwise. The check is registered before the latch, so the event leaves the
slice on ``status_underrun`` or ``status_overrun`` two core edges after the
phase register holds the offending phase. No further event is raised while the latch is set.
The events set the ``UNDERRUN`` and ``OVERRUN`` bits of the ring. Near a
boundary the cycle at which a user turns lost depends on the synchronizer,
within the lag of Section 6.1.

The 16-bit phase integer and the 16-bit sample count keep a long underrun
visible. At the highest rate the phase runs 32,768 samples ahead of the
writer only after 131,072 clocks, and the latch holds the user at zero long
before a wrapped distance could look valid again.

6.4 One word written and read together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip write and a read can address the same word in the same cycle. The
data read is then never used, so the macro's result in that case does not
matter. Either the read belongs to a window that is invalid (the newest word of
an underrun or the oldest of a write-over-read), or it reads ahead a word that
the synchronized count does not yet cover, which Section 6.2 forbids using.

----------------------
7. Segments and epochs
----------------------

7.1 Segment queues
~~~~~~~~~~~~~~~~~~

The segment store is two 128 x 64 SRAMs, the low half holding segment bits
[63:0] and the high half [127:64]. Both are written from ``clk_axis`` and read
on ``clk_core``. The entry address is {user number[3:0], slot[2:0]}, giving 16
queues of 8 entries, of which queues U to 15 (8 to 15 at the default) are
never written. Each queue has a 4-bit write pointer (axis) and a 4-bit read
pointer (core), each with a lap bit, and each crosses to the other side
Gray-coded.

A segment is written only when both beats have arrived and the queue has room.
A queue is full when the write side sees 8 entries. A segment to a full queue
is dropped whole, leaves every entry as it was, and sets ``SEG_OVERFLOW`` for
the user. ``s_axis_tready`` is never lowered for it. The read pointer reaches
the write side through its synchronizer, so a slot freed by the loader counts
as free from the second ``clk_axis`` edge after the pop (interface Section
8.3). A user can hold eight segments in its queue and one more in its staging
register once the head's strobe is next.

7.2 Epoch counter and tag
~~~~~~~~~~~~~~~~~~~~~~~~~

The 8-bit counter ``epoch_next`` holds the number of the next strobe. It is 0
after a core reset and increments when a strobe is captured. A strobe is
captured when ``epoch_strobe`` is sampled high at a ``clk_core`` edge outside
core reset after being sampled low at the previous edge, which may be the last
edge in core reset, so a level held high for several cycles counts once
and a strobe already high when the core leaves reset counts only after it has
been seen low. Every segment carries the 8-bit number of the strobe that it is
meant for. A tag is stale when (tag - epoch_next) mod 256 >= 128, so the
baseband may queue segments up to 127 strobes ahead.

7.3 Loader and staging
~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 114-bit staging register and a valid bit, both clocked by the
ungated core clock so that staging works while the lane's clock is stopped.
The loader keeps a copy of every valid bit, set when it writes and cleared one
edge before the swap. For each user whose staging register is empty and whose queue is not
empty, the loader reads the head and acts on its tag:

- tag equal to ``epoch_next``: writes the segment into the user's staging
  register, pops the queue and marks the register full.
- stale tag: pops and discards the segment and sets ``SEG_LATE`` for the user.
- any other tag: leaves it at the head until its strobe is next.

The loader visits one user per core clock in a fixed round of U users. A read
request at a visit registers the head's address at edge e, the SRAMs are read
at e+1 and the head register loads at e+2. The decision is taken at e+3, where
the queue is popped and a staging write loads the issue register. The
distribution register follows at e+4, the slice pin register at e+5 and the
staging register at e+6. A head that stays in its queue is read again at the
user's next visit, U clocks later (8 at the default).

The loader issues no slice write from the cycle in which a strobe is captured
until that strobe's swap has happened in the slices. For a strobe sampled at
edge k, no decision is taken at edges k+1 to k+4, and the shadow valid bits
are cleared and the missed epochs judged at k+3. Segment writes and the
strobe travel the same number of registers from the loader's issue register
and from the capture register to the slice, so a write decided at edge k
reaches the staging register at k+3, one edge before the swap.

7.4 Swap
~~~~~~~~

A captured strobe swaps every user on the same clock, three edges after the
capture at the slice pin register and four after it at the phase registers.
The swap consumes every staged segment, whether its user is enabled or not. An
enabled user loads the segment into P, R, A and G, sets ``live`` and clears
``lost``. A disabled user's segment is discarded and its phase registers keep
their contents. An enabled user with nothing staged keeps its
trajectory and sets ``MISSED_EPOCH``. A disabled user with nothing staged sets
nothing. ``live`` and ``MISSED_EPOCH`` use the same enable value, the one the
slice pin register holds in the swap cycle.

7.5 Strobe spacing and segment lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two strobes must be at least 64 core clocks apart. The last beat of a segment
must be accepted at ``s_axis`` at least 64 core clocks before the strobe it is
tagged for is sampled, with at most one stale segment ahead of it in its queue.
Both limits hold with every user busy at once. The loader's worst case for a
segment with the minimum lead and one stale segment ahead is listed below for
eight users, in core clocks at 1.2 GHz from the edge that accepts its last
beat. The count in parentheses applies when the synchronizer's first stage
goes metastable, and the last column includes it.

====================================================== ====================== ======
Step                                                   Core edges             Total
====================================================== ====================== ======
ingress pairing, store write and write pointer         2 ``clk_axis`` edges   4
write pointer synchronizer to the first read request   3 (4)                  8
wait for the user's visit                              up to 7                15
stale head read and discarded                          3                      18
next visit, new head read and staged                   8                      26
issue register to staging register                     3                      29
====================================================== ====================== ======

The decision at edge k is the last that reaches the staging register before
the swap of a strobe sampled at k, so the lead keeps a margin of 64 - 26 = 38
core clocks. At 1.152 GHz the two ``clk_axis`` edges take 3.84 core clocks and
the total is 28.84. For U users the wait is up to U - 1 and the next visit U,
so the total is 13 + 2U, 37 at twelve users and 45 at sixteen. The lead
margin is then 64 - (10 + 2U), which is 30 core clocks at twelve users.

After a strobe sampled at edge k, every user may have one stale segment ahead
of the segment for the next strobe. The loader restages all eight at the
edges below.

====================================================== ======================
Step                                                   Core edge
====================================================== ======================
shadow valid bits cleared                              k+3
first visits, read requests registered                 k+4 to k+11
stale heads discarded                                  k+7 to k+14
second visits, new heads staged                        k+15 to k+22
slice pin register                                     by k+24
staging register                                       by k+25
====================================================== ======================

For U users the last staging register loads by k+9+2U. The next strobe comes
at k+64 or later, and a decision at that edge still reaches the staging
register in time, so the spacing keeps a margin of 64 - 22 = 42 core clocks.
A strobe that falls on a segment's lead path pauses the loader and puts the
segment into the restage above, which ends at least 39 clocks before the
segment's own strobe. At twelve users the restage ends by k+33, the spacing
margin is 64 - 30 = 34 core clocks and the restage ends at least 31 clocks
before the segment's own strobe.

7.6 Missed epochs and late segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A segment that arrives later than the minimum lead is either applied at its
strobe, or that strobe finds nothing staged and sets ``MISSED_EPOCH`` for an
enabled user. The segment is then stale and is discarded with ``SEG_LATE``
when it reaches the head. It is never applied at a later strobe, so one late
segment cannot leave a user an epoch behind. Two strobes closer than the
minimum spacing are both counted and both swap. The later one may find
segments not yet staged, which then count as missed and, later, as late.

---------------------------
8. User enable and disable
---------------------------

The enable bits of ``USER_ENABLE`` cross from the ring to the core through a
per-bit two-flop synchronizer in the top and reach each slice's ``lane_en``
pin register. Each bit takes effect on its own.

A newly enabled user stays at zero until a swap finds its segment staged while
it is enabled, and its first aligned sample follows at the epoch latency.

When ``lane_en`` falls at the slice pin register at edge F, the lane output
register is cleared from F+1 and ``live`` is cleared at F+1. The output
register is on the ungated clock. The lane clock runs for one more edge, F+1,
and is gated from F+2. Every sample marker in the lane clears at an edge that
sees ``lane_en`` low, so F+1 leaves no marked sample in the pipeline, and the
lane needs no drain of its full depth. A later enable starts from a swap,
which marks its samples afresh. A segment staged for a disabled user stays
staged and the next strobe consumes it. If the user is enabled again before
that strobe it starts there.

Each lane has one clock gate (``flm_clock_gate``). Its enable is ``lane_en``,
or ``lane_en`` one edge late for the drain edge, or the slice's synchronized
core reset, so that every lane flip-flop sees the core reset. Its test enable
is ``scan_en`` or ``scan_mode``.

-----------------------------
9. Pipeline and epoch latency
-----------------------------

At most 30 core cycles may pass from ``epoch_strobe`` to the first aligned DAC
sample. The latency is counted in rising ``clk_core`` edges from the edge that
samples the strobe to the edge that launches the first aligned sample, both
included. The design uses 25 at eight users, as listed below.

============================================= ====== ========
Stage                                         Cycles Level
============================================= ====== ========
strobe capture at the spine's north end       1      top
distribution to the slices, equal depth       2      top
slice pin register                            1      slice
swap in every phase generator                 1      slice
read address register                         1      slice
SRAM reads                                    2      slice
window register                               1      slice
Farrow coefficients                           1      slice
three Horner steps                            6      slice
gain multiply                                 1      slice
rounding                                      1      slice
lane output register                          1      slice
spine capture of the user buses               1      top
adder tree, three levels                      3      top
saturation                                    1      top
DAC register                                  1      top
Total                                         25
============================================= ====== ========

If the strobe is sampled at edge k, the phase registers take the new phase P0
at edge k+4 and the first aligned sample is launched on ``dac_*`` at edge
k+24. Sample j after the swap uses P_j, with P_{j+1} = P_j + (R_j >> 22) and
R_{j+1} = R_j + A, and is launched at edge k+24+j. Earlier samples follow the
old trajectory. Inside the slice the phase register reaches the lane output
register in 14 edges, at k+18, and the top takes 6 more to the DAC register.
At twelve or sixteen users the tree has four levels, so the first aligned
sample is launched at k+25 and the latency is 26.

Five cycles remain for stages that layout may still ask for, four at twelve
or sixteen users. Prefetching the new window from the staged segment before
the strobe could recover up to four more. Every user has the same latency, so
all users align on one output sample.

Every stage is designed for 833 ps, the 1.2 GHz period, so that the timing ECO
needs only sizing, buffering and Vt changes. The phase recursion is the only
single-cycle loop, one adder per accumulator and a load multiplexer. The read
address, the window shift and the fraction are registered from it. The
fraction travels down the Farrow pipeline in a delay line with one tap per
Horner step, so every multiplier sees the fraction of its own sample. The RTL
writes one delay line for I and one for Q, but the two are identical and
synthesis merges them. Each tap register then drives the multipliers of both
I and Q, and the placer buffers that fan-out, so the multipliers do not each
have a local register. The gain and an epoch marker travel with the
sample in the same way, so a new gain applies exactly from the first aligned
sample.

-------------
10. Memories
-------------

Every SRAM is the platform's ``fakeregfile_128x64``, a 128 x 64 register
file with a write clock and a read clock, 8.36 um by 33.6 um with every signal
pin on its left edge on M4. The eight-user design has ten, and their use is
listed below. The twelve-user derivative has twelve chip buffers, 14 SRAMs in
all.

==================================== ===== ===== ============ ============
Use                                  Count Level Write clock  Read clock
==================================== ===== ===== ============ ============
chip buffer, one per user            8     slice ``clk_axis`` ``clk_core``
segment store, low and high halves   2     top   ``clk_axis`` ``clk_core``
==================================== ===== ===== ============ ============

A read on ``rclk`` with ``ren_in`` = 1 presents the word 218 ps later, and the
data holds while ``ren_in`` is 0. A write on ``wclk`` with ``wen_in`` = 1 stores
the word. The write mask is tied high, so 80 inputs per SRAM are timed. The
kit's Liberty for the macro is typical only (218 ps from read clock to data,
50 ps setup and hold), so every figure below that rests on it is an estimate.
The kit's behavioural model has the wrong ports, so the project keeps its own.

Each SRAM's clock pins are taken from the tree about 50 ps ahead of the
flip-flops that drive its inputs at the slow corner. The timing budgets at
833 ps that follow are estimates.

================================= ====================================================
Path                              Budget
================================= ====================================================
read clock to capturing register  833 - 25 + 50 - 218 = 640 ps for wire and setup
                                  (618 ps with 10% OCV on the macro)
read address and enable           833 - 25 - 50 - 50 = 708 ps for clock to output and
                                  wire
write address, enable and data    1,666 - 25 - 50 - 50 = 1,541 ps
================================= ====================================================

At FF the clock advance shrinks to about 28 ps while the 50 ps hold stays, so
an input launched by a flip-flop with less than 22 ps of clock to output and
wire misses hold. A few hold buffers per timed input are budgeted there.

-------------
11. Floorplan
-------------

This section gives the floorplan of the eight-user design. The twelve-user
derivative follows the same plan with the sizes of Section 17.

11.1 Die
~~~~~~~~

The die is a vertical spine with two slices on each side. Each slice turns its
long edge, which carries all its pins, to the spine, so the eight user buses
converge on the adder tree at the die centre over 30 to 60 um, the
``lane_out_*`` pins' span above the chip write bus. The slices are
placed as listed below.

========== ============ ===========
Instance   Position     Orientation
========== ============ ===========
u_slice0   north-west   R0
u_slice1   north-east   MY
u_slice2   south-west   MX
u_slice3   south-east   R180
========== ============ ===========

The spine is the top's placement region. It holds the ring node and the
strobe capture at its north end and the adder tree at the centre. The two
store SRAMs stand stacked at its south end against its east side, in R0 so
that their pins face west, with the segment store and loader beside them. In
the north half they hid slice1's ``lane_out_*`` pins and global routing
overflowed (run top_place_2). At the south end the two SRAMs, 67.2 um with
their halos, face slice3's outer 59 um of pins (``seg_wr_*``, ``epoch_swap``,
``lane_en`` and the slow status, reset and scan pins), which are reached on M6
straight across, and also its two clock pins and about 20 of its
``lane_out_*`` pins, which global routing reached around the column with no
overflow (run top_route_5). The west channel between the two west
slices holds the ingress registers with the ``s_axis_`` pins at its mouth. The
east channel between the two east slices holds the DAC registers with the
``dac_`` pins at its mouth. A channel is any gap other than the spine, between
two slices or between a slice and the die edge, and is at most 10 um wide. The
slices touch the die edges, because no top net runs between a slice and the
die edge.

The channel between the slice rows is sized for its mouth pins on M4 and M6
at two tracks each, one M6 supply pair and a margin of three rows at each
end, 24 rows or 6.48 um, which the slices' fin-grid and track alignment make
7.128 um. The same alignment leaves 0.216 um between each slice row and its
die edge, so the die height is 2 x 118.800 + 7.128 + 2 x 0.216 =
245.160 um. Two margin rows (6.264 um) overflowed global routing at the west
mouth by 17 in the three-user layout (run top_route_3). By its own area the
spine would be 9.1 um wide: the top's 6,638 synthesized cells (1,526 um2 with
the SRAMs) grow to 1,842 um2 with scan and the tree, spread at 56% over the
spine and the channel between the slice rows. The SRAM column sets it
instead: a 1.08 um gap to the slice, the 8.36 um SRAM, a 1.08 um halo and a
7.56 um strip for the SRAMs' logic and the routes that pass the column make
18.08 um, and the die width is snapped up to a whole number of sites
(0.054 um), which makes the spine 18.09 um. A 5.4 um strip overflowed in
global routing at the end of the column (run top_place_2). The
die is 176.202 um by 245.160 um (43,198 um2), from two slices of 79.056 um and
the spine across, and two slices of 118.800 um and the channel down (run
release_4).

Each slice stands on the 27 nm fin grid with its M4 pins on the top's 48 nm
tracks. The spine's rows end two sites (108 nm) short of each slice edge and
0.1 um short of its north and south edges, so that no top cell abuts a slice
cell. Abutting off the fin grid, the two rows' fins met with a step and broke
the FIN rules of the kit's deck (run top_signoff_1).

11.2 Slice outline
~~~~~~~~~~~~~~~~~~

The slice is a rectangle at 3:2, its long edge vertical in R0. Its size is set
so that the routed base slice reads 56% within one point, counting cells, tap
cells and SRAMs over the rectangle without fill or decap. The outline area is

.. code-block:: text

   A_outline = ((A_syn + A_scan) (1 + g) + A_tap + A_sram) / 0.56
   width     = sqrt(A_outline / 1.5),   height = 1.5 width

where A_sram = 2 x 8.36 x 33.6 = 561.8 um2, A_scan is the area that the swap
to ``SDFHx1`` adds, A_tap is the tap cells' area and g is the cell area that
placement, the clock tree and routing add. The floorplan script measures
A_syn and A_scan on the synthesized netlist. At two users the slice
synthesizes to 35,273 cells, with A_syn = 4,159 um2 and A_scan = 254 um2.
The routed cells of the first two-user slice came to 1.05 times the scan
netlist, and on g = 2%, the figure of the three-user slices, that slice read
57.1% (run slice_route_4). With g = 5% the outline is

.. code-block:: text

   A_outline = ((4,159 + 254) x 1.05 + 78 + 562) / 0.56 = 9,417 um2
   width     = 79.23 um, snapped to 79.056 um
   height    = 118.85 um, snapped to 118.800 um

where 78 um2 is the floorplan script's estimate of the taps (one every 25 um
of each row and three more, at 0.029 um2). The tapcell command places 1,408
(41 um2). The outline is 9,392 um2 and routes at 56.2% (run release_4).

The width is rounded to the nearest 0.432 um, which is on both the site and
the M5 grid, and the height to the nearest pair of rows (0.54 um). CI holds the slice after global
placement to 51 to 55%, around the 53.3% of this outline. The 1.2 GHz revision may add about one point on the
same outline.

11.3 SRAMs in the slice
~~~~~~~~~~~~~~~~~~~~~~~

The lanes occupy two equal horizontal bands, lane 0 at the south and lane 1
at the north, each with its SRAM at the outer side and its datapath toward the
pins. Both SRAMs stand against the west edge in R0, the one away from the
spine, each centred in its band on the 2.16 um grid where rows and M4 tracks
meet.

Every SRAM stays upright (R0, MY, MX or R180), because its signal pins and its
M4 supply stripes must run along M4, the horizontal layer, for pin access and
for the M5 straps that cross them. Every SRAM is MY, so its pin edge faces
east, toward its lane's datapath and the pins. Rows are cut 3.0 um beside each
SRAM, for the pin escape on M4 and the macro grid on the pin edge, and 1.08 um
above and below it for the grid's vias. The three-user slice is tall enough
to hold its three SRAMs in one column on the same edge (Section 17.4).

11.4 Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice has 263 signal pins, all on its east edge in R0 and all on M4,
spread evenly along it about 0.45 um apart, and its two supply pins on M6. The top mirrors two copies about the x axis, and the M4 and
M6 tracks start 12 and 16 nm from the origin on 48 and 64 nm pitches, so no
offset of a mirrored copy would put pins on both layers on the top's tracks. From
south to north they are the chip write bus, whose ingress registers lie south
of the slice in R0, the user buses (``lane_out_*``), the clocks at the middle,
the segment writes, ``epoch_swap`` and ``lane_en``, and then the slow status,
reset and scan pins. In R0 the south end of the east edge meets the die
centre, and the mirrored copies keep that. Slices route on M1 to M6 with their
supply pins on M6.

The top routes on M1 to M7 and crosses the slices on M7 only. Its pins are on
the die edges below.

========== ======================================================= ===========
Edge       Pins                                                    Layers
========== ======================================================= ===========
west       ``s_axis_*``, ``clk_axis`` and ``rst_axis_n`` (74) at   M4 and M6
           the west channel's mouth
east       ``dac_*``, ``clk_core`` and ``rst_core_n`` (35) at the  M4 and M6
           east channel's mouth
north      ``ring_*``, ``epoch_strobe``, ``clk_ring`` and          M5 and M7
           ``rst_ring_n``, and bits 0 to 3 of ``scan_in`` and
           ``scan_out`` (109), at the spine's north end
south      the other ``scan_*`` pins (16) at the spine's south end M5 and M7
========== ======================================================= ===========

Each slice's scan pins lie at the end of its pin edge nearer its own die edge,
so the chains of ``u_slice0`` and ``u_slice1`` leave at the north end. Taken
to the south end, 240 um away, two of them missed their 400 ps output budget
by 55 ps (run top_signoff_1).

Pins on two layers at two tracks each fit 18.2 pins per um, so the west mouth
needs 4.1 um and the north end of the spine 6.0 um. The slice's pins lie about
0.45 um apart along its edge.

----------------------------
12. Power grid and IR drop
----------------------------

The slice grid has M1 followpins, vertical M5 straps and horizontal M6 straps,
and a macro grid that joins each SRAM's horizontal M4 supply stripes to the M5
straps above it. The top repeats that grid in the spine and the channels and
adds M7 straps over the whole die that join the slices' M6 supply pins.

The static drop limit is 3% per rail. The two levels' drops add, so the limit
is shared as 1% in the slice and 2% at the top. Each SRAM is assumed to draw
3 mW. The grid is frozen before the 1.2 GHz revision, which draws
1.2 / 1.152 = 1.042 times the power at the same activity. A base drop of at
most 0.96% in the slice and 1.92% at the top would still pass after the ECO,
so the base grid is built to 0.9% and 1.8%, which become 0.94% and 1.88%.

The slice's M5 straps are 0.12 um wide, in pairs every 5.4 um, and its M6
straps 0.288 um. The first routed slice, built for three users, dropped
0.94% at the SRAM clock buffers, where the rows beside lanes 0 and 1 begin at
x = 11.4 um and the nearest M5 pair stood 5 um away. With the pairs offset to
1.2 um, one pair falls on the first sites east of each SRAM's keep-out, and
the drop is 0.44% (run slice_signoff_2). The two-user slice keeps that offset,
and so does the three-user slice of the derivative.

---------------
13. Clock trees
---------------

Each slice builds its own trees for ``clk_core`` and ``clk_axis`` from its
clock pins near the middle of its east edge. Each lane's clock gate sits at
the root of its lane's subtree, and the staging registers and lane output
registers hang on the ungated tree.

The top's ``clk_core`` enters at the east channel's mouth and ``clk_axis`` at
the west channel's mouth, both at the die's mid height, so each trunk reaches
the four slices' clock pins over similar distances. The top's ``clk_core`` and
``clk_axis`` trees balance the slices' clock pins
against the top's own flip-flops, using the insertion delay from the slices'
timing views. The skew between a slice's pin registers and the top registers
facing them is part of the port budgets in the interface specification, and a
flat timing run across both levels checks it. ``clk_ring`` drives only the
ring node at the north end of the spine.

Each SRAM's clock pins are taken about 50 ps ahead of the flip-flops that
drive its inputs at the slow corner (Section 10).

-------------------------
14. Threshold-voltage mix
-------------------------

SLVT cells are at most 28% of the cells at every level. The 1.152 GHz revision
keeps them at or below 20%, so that the ECO rounds have room to swap cells.

---------
15. Scan
---------

Every flip-flop is a scan flip-flop. After placement an OpenDB script swaps
every flip-flop for ``SDFHx1``, which has only an inverted output, keeping the
logic function, and stitches one chain per clock domain by location. Each
slice has a core chain and an axis chain, and the top has a core, an axis and
a ring chain, 11 chains in all, numbered as in the interface specification.
The top brings each slice's chains out to its own ``scan_`` ports. No chain
ends on a synchronizer's first stage, so that such a stage never drives a
port. ``scan_en`` and ``scan_mode`` drive every clock gate's test enable.

The chains and their lengths in the base revision of the eight-user design
are listed below (runs slice_route_5 and top_route_5).

========================= ======================== ============ ===========
Chain                     Ports                    Clock        Flip-flops
========================= ======================== ============ ===========
slice core, each slice    ``scan_in[2s]``          ``clk_core`` 3,361
slice axis, each slice    ``scan_in[2s+1]``        ``clk_axis`` 122
top core                  ``scan_in[8]``           ``clk_core`` 1,245
top axis                  ``scan_in[9]``           ``clk_axis`` 367
top ring                  ``scan_in[10]``          ``clk_ring`` 294
========================= ======================== ============ ===========

Here s is the slice number, and each chain leaves on the ``scan_out`` bit of
the same number. The core chains of the slices are the longest, 3,361 flip-flops
or 33.6 us of shift at 100 MHz.

In the RTL the scan ports are declared at both levels, with ``scan_out`` tied
to 0 and ``scan_in`` unread until the chains are stitched.

--------------
16. Revisions
--------------

Both revisions ship. The base revision signs off at 1.152 GHz. The
1.2 GHz revision is made from the routed base by timing ECO rounds after
netlist freeze. Function, floorplan, pins, macros and clock tree stay frozen.
Each round adds or moves at most 3% of the placed cells of a level's frozen
database. Placed cells are the standard cells with the scan flip-flops, the
clock tree and the port and hold buffers, without taps, fill, SRAMs or slice
copies, so the eight-user design's limits are 1,126 of the slice's 37,560
cells and 231 of the top's 7,725. Resized and Vt-swapped cells keep their
place and are reported apart. Each round is proved equivalent to the frozen
netlist. The base RTL and scripts stay as they are, and each round is a
script on the base database with its own sign-off configuration.

At 833 ps the slice's pin budgets give the top 60% of the period, 499.8 ps of
``clk_core``, and 999.6 ps of ``clk_axis`` as in the base (Jishui-FLM
Interface, Section 5.1). The SLVT share may rise to 28% (Section 14). Flat
timing of the whole block at 833 ps checks the paths across the slice edges.
The rounds that were made are recorded in ``runs/eco_slice_1.rst`` and
``runs/eco_top_1.rst``. The slice took 23 Vt swaps and the top none, against
the estimate of about 1,200 and 250 instances made before layout.

----------------------------
17. Twelve-user derivative
----------------------------

After release 1.0 the design is built a second time with three users per
slice, the size that was first planned. The derivative serves twelve users and
has twelve chip-buffer SRAMs and the two segment-store SRAMs, 14 in all. Its
function, clocks, modes, ports, port budgets, uncertainty, OCV, routing
layers, IR shares, SLVT share and ECO rule are those of the eight-user design,
and it also ships in both revisions, 1.152 GHz and 1.2 GHz. The figures that
change are derived below.

17.1 Build
~~~~~~~~~~

The size is chosen when a build starts. ``rtl/flm_pkg.sv`` takes
``USERS_PER_SLICE`` from the define ``FLM_USERS_PER_SLICE`` and sets 2 when
the define is absent. ``make USERS_PER_SLICE=3`` passes the define to
synthesis and the simulations, and the derivative's sign-off design files
carry it as well. The derivative is built into folders and sign-off
configurations of its own, so both sizes can be built side by side from one
checkout. The modules keep their names (``flm_slice`` and ``jishui_flm``). The
names of each size are listed below.

===================== ========================================= =============================================
Item                  Eight-user design                         Twelve-user derivative
===================== ========================================= =============================================
make setting          ``USERS_PER_SLICE=2``, the default        ``USERS_PER_SLICE=3``
RTL define            none                                      ``FLM_USERS_PER_SLICE=3``
base build folders    ``build/flm_slice``,                      ``build/flm12_slice``,
                      ``build/jishui_flm``                      ``build/jishui_flm12``
1.2 GHz build folders ``build/flm_slice_1200``,                 ``build/flm12_slice_1200``,
                      ``build/jishui_flm_1200``                 ``build/jishui_flm12_1200``
base sign-off         ``signoff/flm_slice.toml``,               ``signoff/flm12_slice.toml``,
                      ``signoff/jishui_flm.toml``               ``signoff/jishui_flm12.toml``
1.2 GHz sign-off      ``signoff/flm_slice_1200.toml``,          ``signoff/flm12_slice_1200.toml``,
                      ``signoff/jishui_flm_1200.toml``          ``signoff/jishui_flm12_1200.toml``
locked limits         ``signoff/flm_slice.limits.toml``,        ``signoff/flm12_slice.limits.toml``,
                      ``signoff/jishui_flm.limits.toml``        ``signoff/jishui_flm12.limits.toml``
===================== ========================================= =============================================

The 1.2 GHz configurations of each size use the same locked limits as its
base configurations.

The eight-user design is unchanged by the derivative. After the change that
made the size a build setting (commit 9e38704), the synthesized netlists of
both its levels are byte-identical to those built from release 1.0.

17.2 Size
~~~~~~~~~

The derivative's synthesized size is listed below, counted as in Section 1.3.
Areas are those of the synthesis report, which counts each SRAM at its
Liberty area of 275.2 um2. The floorplan uses the SRAM's outline of
280.9 um2 instead.

=============================== ======== =============== =========== =====
Level                           Cells    Area with SRAMs Cell area   SRAMs
=============================== ======== =============== =========== =====
slice                           52,698   7,031.6 um2     6,206.1 um2 3
top                             8,899    1,850.3 um2     1,300.0 um2 2
whole design, 4 slices and top  219,691                              14
=============================== ======== =============== =========== =====

The twelve SRAMs of the slices are the chip buffers and the two of the top are
the segment store. Placed and routed figures of the derivative are kept in
the run records (``runs/index.rst``).

The locked ``cells`` settings are 56,000 for the slice and 32,000 for the
top, twice the specification's estimates of 28,000 and 16,000. Sign-off's
size check allows 1.5 times the setting, which is 84,000 and 48,000
synthesized cells. The top's locked limits also require the bench to report
twelve users.

17.3 Slice outline
~~~~~~~~~~~~~~~~~~

The slice is again a rectangle at 3:2 that routes at 56% within one point. It
is sized by the formula of Section 11.2 from its own synthesis. The floorplan
script measures A_syn = 6,189.8 um2 and A_scan = 374.1 um2 (5,132 flip-flops
swapped for ``SDFHx1``), and A_sram = 3 x 8.36 x 33.6 = 842.7 um2.

The growth is g = 4%. The eight-user slice was sized with g = 5% and routed
at 55.5%. Put back into the formula with the same tap estimate (79 um2), that
result gives

.. code-block:: text

   1 + g = (0.555 x 9,443 - 79 - 562) / (4,170 + 254) = 1.04

Its cells did grow 1.05 times, but its taps came to 41 um2 rather than
79 um2. The formula overestimates the derivative's taps in the same way, so
g = 4% keeps it on target. The outline is

.. code-block:: text

   A_outline = ((6,189.8 + 374.1) x 1.04 + 105.6 + 842.7) / 0.56 = 13,883 um2
   width     = 96.21 um, snapped to 96.336 um
   height    = 144.31 um, snapped to 144.180 um

where 105.6 um2 is the floorplan script's estimate of the taps (Section 11.2),
made on the outline that it first sizes without them. The tapcell command
places 1,871 taps (55 um2). The outline is 96.336 um by 144.180 um
(13,889.7 um2), and the floorplan script expects it to route at 56.0%. The
routed slice read 56.1% (run release_4). The 1.2 GHz revision keeps the outline and is held to
the same band of 55 to 57% (Section 17.10).

CI places the derivative slice as well. ``make ci-derivative`` runs global
placement at ``USERS_PER_SLICE=3`` and the floorplan and scan check on that
database, which covers the SRAM places and orientations, the pins, the chains
and the routing layers, and holds the utilization to 51 to 55%. The band lies
around the 53.0% that the derivative slice read after global placement (run
flm12_slice_route_1).

The derivative's RTL is the frozen RTL, so its locked limits carry an outline
goal from the start. The slice's goal is at most 14,200 um2, the area at which
the estimated content (7,792 um2) reads 55%, one point under the target. The
top's goal is 63,700 um2 (Section 17.6). Both goals are tightened to the built
outlines once the first routed slice and top have fixed them.

17.4 SRAMs in the slice
~~~~~~~~~~~~~~~~~~~~~~~

The lanes occupy three equal horizontal bands of 48.06 um, lane 0 at the
south and lane 2 at the north. The three SRAMs stand in one column against
the west edge, the outer long edge away from the spine. Each is MY, so that
its M4 pin edge faces east toward its lane's datapath and the pins, and each
is centred in its band with its origin on the 2.16 um grid of Section 11.3.
Their places are listed below.

===== ================ ============= ==========
Lane  Band             Origin (x, y) Top
===== ================ ============= ==========
0     0 to 48.06 um    0, 6.48 um    40.08 um
1     48.06 to 96.12   0, 56.16      89.76
2     96.12 to 144.18  0, 103.68     137.28
===== ================ ============= ==========

Rows are cut 1.08 um north and south of each SRAM and 3.0 um on its pin side,
as in the eight-user slice. With its halos each SRAM takes 35.76 um of the
edge, so the column takes 3 x 35.76 = 107.3 um of the 144.18 um edge. The
keep-outs leave 5.4 to 13.9 um of rows between the SRAMs and at the slice
ends, and no SRAM is needed on the short edge.

17.5 Slice pins
~~~~~~~~~~~~~~~

The slice has 300 signal pins. The third lane adds 37 to the eight-user
slice's 263: one bit each of ``chip_wr_lane`` and ``seg_wr_lane``, one
``lane_en``, 16 bits each of ``lane_out_i`` and ``lane_out_q`` and one bit
each of ``status_underrun`` and ``status_overrun``. Every signal pin, the
clocks, resets and scan pins included, lies on the east edge in R0, the spine
edge, on M4 and in the order of Section 11.4. The pins are spread over the
144.180 um edge less 1.0 um at each end, 142.18 um, at a pitch of
142.18 / 299 = 0.476 um, and each is snapped to a 48 nm M4 track. The user
buses (96 pins) lie about 33 to 78 um from the south end, which faces the die
centre. The port registers are placed beside their pins, as in the eight-user
slice.

17.6 Top die
~~~~~~~~~~~~

The top keeps the spine, channel and pin plan of Section 11. Its ports are
those of the eight-user design, so the mouths carry the same 74 pins and the
channel between the slice rows stays 24 rows, 7.128 um after alignment,
against the limit of 10 um. By the formulas of Section 11.1 the die is

.. code-block:: text

   height = 2 x 144.180 + 7.128 = 295.488 um
   width  = 2 x 96.336 + 18.090 = 210.762 um
   area   = 62,278 um2

The fin and track alignment of the slices adds a little height at the die
edges, 0.108 um at the north edge and 0.324 um at the south, so the height
becomes 295.920 um and the area 62,369 um2. Both are under the goal of
63,700 um2,
which is the die that four slices at the slice goal (97.30 um by 145.95 um)
would make around the same spine and channel, 212.7 um by 299.0 um, rounded
up.

By its own area the spine would be 9.4 um wide. The top's 8,893 synthesized
cells (1,862 um2 with the SRAMs' outlines) grow to 2,282 um2 with 2,510 scan
swaps and the tree (growth 1.16). The floorplan script spreads them at 56%
over the spine and the channel between the slice rows, taking the channel
(6.68 um) and the die height (295.04 um) before the slices are aligned to
the fin and track grids.

.. code-block:: text

   spine = (2,282 / 0.56 - 2 x 96.336 x 6.68) / 295.04 = 9.4 um

The segment-store SRAM column sets the spine instead, at 18.090 um as in
Section 11.1. The ``s_axis_`` pins stay on the west edge at the west
channel's mouth, the ``dac_`` pins on the east edge at the east channel's
mouth, and the ``ring_`` and ``epoch_`` pins on the north edge at the spine.

17.7 Power grid
~~~~~~~~~~~~~~~

The derivative has 14 SRAMs, three in each slice and two in the top, each
assumed to draw 3 mW. The static drop is shared as before, 1% in the slice and
2% at the top. The grid is again built to 0.9% in the slice and 1.8% at the
top, so that the 1.2 GHz revision, at 1.042 times the power, stays within 1%
and 2% on the frozen grid. The slice keeps the strap pitch and the 1.2 um M5
offset of Section 12, because its SRAMs stand against the same edge. The top's
own drop estimate in the flow takes each slice's power from the flow setting
``TOP_SLICE_POWER_MW``, which must hold the power that the derivative slice
draws in its own sign-off run.

17.8 Epoch latency and sum
~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve users need ceil(log2 12) = 4 adder levels. Of the table in Section 9
only the adder tree changes, from three cycles to four, so the epoch latency
is 25 + 1 = 26 cycles against the budget of 30. A strobe sampled at edge k
launches its first aligned sample at edge k+25, and four cycles remain for
stages that layout may still ask for. The last adder level is 20 bits wide, and the twelve users reach at
most 12 x 30,689 = 368,268 in magnitude, below 2^19, so no level can wrap.

17.9 Rate limits
~~~~~~~~~~~~~~~~

The ingress rate of Section 4.2 does not depend on the number of users, but
the segment load does. When every user receives one segment per strobe and
the strobes come every T_strobe core clocks, sigma = U / T_strobe, and each
of U equal users is limited to

.. code-block:: text

   r_u  <=  (4 f_axis / f_core  -  8 U / T_strobe) / U     (samples per core clock)

At twelve users and strobes every 2,000 core clocks, the interval of Section
4.2, the segment beats take 8 sigma = 0.048 samples per clock. The figures
below follow. The 0.164 and 0.171 of the last column need strobes at least
3,000 core clocks apart.

=========== ================== ================= ================= =================
f_core      4 f_axis / f_core  Each of twelve,   Each of twelve,   Each of twelve,
                               before segments   strobes every     strobes 3,000
                                                 2,000 clocks      clocks apart
                                                                   or more
=========== ================== ================= ================= =================
1.152 GHz   2.083              0.174             0.170             0.171
1.2 GHz     2.000              0.167             0.163             0.164
=========== ================== ================= ================= =================

The aggregate limit binds at both clocks, well below the per-user limit of
0.25. The derivative's workload case is generated at the 1.2 GHz limit, as
the eight-user one is. It sends four segments per user in its 10,026 clocks
(sigma = 0.0048), so its limit is 1.962 samples per core clock, about 0.1635
for each user, and it offers 1.959.

17.10 Revisions, ECO budget and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz revision of the derivative is made from its routed base by timing
ECO rounds under the rules of Section 16. Each round adds or moves at most 3%
of the placed cells of each level. The eight-user slice placed 1.06 times its
synthesized cells (37,560 from 35,385), so the derivative slice should hold
about 56,000 placed cells, and a slice round may then change about 1,680. The
three-user slice of run slice_route_3 held 55,451. By the same ratio at the
top (7,725 from 6,644), the derivative top should hold about 10,300 and a top
round may change about 310. The routed slice holds 55,778 placed cells and
the routed top 10,635 (run release_4), so a round may add or move 1,673
cells in the slice and 319 at the top.

The 1.2 GHz slice keeps the base outline, and ``make measure-1200`` holds it
to the base band of 55 to 57% (``SLICE_ROUTED_BAND``). The derivative's base
is expected at 56.0% (Section 17.3), which leaves the rounds about
one point, or 139 um2 of the outline, where the eight-user base at 55.5% left
1.5 points. Upsized cells add area without counting in the 3% rule, so the
record of each round reports the area of the cells that it adds and the area
that its upsizing adds.

SLVT cells are at most 20% of each level's cells in the base revision and at
most 28% after the ECO rounds, as in the eight-user design (Section 14).

-------------------------------------------
18. Spare cells and metal revision 1
-------------------------------------------

Every level of both sizes carries spare gates, from release 1.2 on, so that
a functional fix after base-layer tape-out can be made in metal alone. The
1.2 GHz rounds and the metal ECO start from the spared bases. Release 1.3,
whose chip buffer changed the slice's RTL, is a new frozen base of both
sizes, and releases 1.2 and 1.1 rebuild from their own commits.

18.1 Clusters
~~~~~~~~~~~~~

Spares are placed in clusters of a fixed mix, listed below. Every cell is
LVT, the flavour of most of the logic, so that a fix on a core path can still
meet 833 ps.

============ ===== ============
Cell         Count Width (um)
============ ===== ============
INVx2        2     0.216
BUFx2        1     0.270
NAND2x1      2     0.324
NOR2x1       2     0.324
AOI22x1      1     0.540
OAI22x1      1     0.540
XOR2x1       1     0.648
TIELOx1      1     0.162
============ ===== ============

A cluster is 3.888 um long in one row, 1.050 um2. The tie cell stands in its
middle and drives every input of the ten gates, and the outputs are left
open. The cells and the tie net carry dont_touch, so repair and the tree
leave them alone. A cluster holds no flip-flop. Under full scan every
register must be a scan cell on a chain and clocked by the tree, so a spare
register would be a clock and scan load for its whole life, and a tied one
fails the scan rules at once. A fix that needs a new register takes a
base-layer change.

18.2 Placement
~~~~~~~~~~~~~~

The spare stage runs after global placement and before the scan chains are
stitched. Detailed placement then legalizes the clusters with the logic, and
the ECO rounds lock them. The stage finds the rows by query, which are
already cut around each SRAM and its halo. The slice's clusters stand on a
grid over the core, and the top's in the spine between the west and east
slices, out of the channels. Each band of the grid spreads its columns along
the free length of the row at its middle. The counts are about 1% of each
level's cell area at global placement, as given in the following table.

=============== ============== ======== ============ ==================
Level           Cells (um2)    Grid     Near ring    Clusters (cells)
=============== ============== ======== ============ ==================
Slice, 8 users  4,372          6 x 7    none         42 (462)
Slice, 12 users 6,488          6 x 10   none         60 (660)
Top, 8 users    1,133          2 x 3    6            12 (132)
Top, 12 users   1,521          2 x 5    6            16 (176)
=============== ============== ======== ============ ==================

The first metal change lands in the ring node's response register
(``ring_out_data[31:0]``), so six of the top's clusters, 60 gates, stand in
two columns on rows ten apart around the centre of its 32 bits, within about
4 um of it. The spares take 44.1 and 63.0 um2, 0.47 and 0.45 points of the
slices' frozen outlines of 9,444 and 13,942 um2, within which a slice must
still route at 55 to 57%. Both spared slices routed at 56.0% (runs
spare_slice_route_1 and spare12_slice_route_1).

18.3 Metal revision 1
~~~~~~~~~~~~~~~~~~~~~

The first functional change after freeze adds the read-only ``CAPABILITY``
register at ring address 0x03 and moves the revision byte of ``ID`` from 1
to 2 (Jishui-FLM Interface, Section 4.5). It is constant data selected in
the ring node's response multiplexer, in the ring domain at 10 ns, with no
new register and no crossing. The change is kept as patches in ``eco/meco1``
to the RTL, the bench, the reference model and the four-state testbench,
which make applies to a copy of the sources. The frozen RTL stays as it is.

In the base, the response register loads 0 into every ``CAPABILITY`` bit at
address 0x03 and the base ``ID`` at 0x00. Each changed bit's new input is
therefore the old input XOR an address term, exactly:

============ =========================================================
Term         Function
============ =========================================================
execute_ok   in_valid, command bit 1 clear, node 1, a[7:2] = 0, no ring reset
term_3       execute_ok and a[1:0] = 3, XOR-ed into every set CAPABILITY bit
term_0       execute_ok and a[1:0] = 0, XOR-ed into ID bits 0 and 1
============ =========================================================

The terms take 21 two-input gates and inverters from the flip-flops' QN
outputs, and each changed bit one XOR2, 26 gates at eight users (bits 3, 9
and 14 with ID bits 0 and 1) and 28 at twelve (bits 2, 3, 8, 9 and 14). The
script ``eco/meco1/meco.py`` takes the nearest unused spares of each kind,
clears their dont_touch and rewires them. It takes the clock nets'
non-default rule off before pin access, because a routed top read afresh
holds that rule's double spacing at places that the router cannot clear
(60 to 68 on the derivative top). It then destroys the wires of every net
that it touched and routes them incrementally. It stops if the router's
violation report is not empty. No cell is added, removed, moved or resized,
and the fill stays, so the base layers are those of the base. The slices are
untouched in the metal revision.

Each revision and size has its own metal configuration,
``signoff/jishui_flm_meco1.toml``, ``jishui_flm_1200_meco1.toml``,
``jishui_flm12_meco1.toml`` and ``jishui_flm12_1200_meco1.toml``, on the
locked top limits of its size. Each keeps the base layers, pins, pin order,
outline and clock tree of its revision's routed top, proves the final
netlist equal to the patched RTL's own synthesis, and runs the patched bench.

-------------------
19. Open figures
-------------------

The figures below are estimates until the source named replaces them. Each is
marked where it is given. The routed slices replaced the growth g (5%) and the
routed utilization (56.2%, run release_4), and the derivative's routed
slice and top replaced its utilization (56.1%), die (210.762 um by
295.920 um) and placed cells (run release_4).

====================================================================== ==========================
Figure                                                                 Source
====================================================================== ==========================
SRAM read and write budgets, clock advance 50 and 28 ps, hold buffers  SRAM model (typical only)
====================================================================== ==========================
