=============================
Jishui-FLM Interface
=============================

This document gives what is seen at the ports and registers of ``jishui_flm``
and ``flm_slice``. Formats, arithmetic and the internal behaviour that the
ports reveal are in the specification (the plan), and section numbers below
refer to it where noted.

--------------------
1. Top-level ports
--------------------

1.1 Parameters
~~~~~~~~~~~~~~

The parameters of ``jishui_flm`` are listed below.

=================== ====== ======= ==================================================
Parameter           Type   Default Meaning
=================== ====== ======= ==================================================
``USERS_PER_SLICE`` int    2       users in each slice, 2 to 4, from ``flm_pkg``
``RING_NODE``       6 bits 6'h01   node number of the block on the register ring
=================== ====== ======= ==================================================

The block serves U = 4 x ``USERS_PER_SLICE`` users, 8 at the default. The
default is ``flm_pkg::USERS_PER_SLICE``, which is also the slice's default.
The slices are hardened once at that value and instantiated without a
parameter override, so a size is chosen through the package. The package
takes its value from the define ``FLM_USERS_PER_SLICE`` when a build starts.
It is 2 without the define, and 3 in the twelve-user derivative
(``make USERS_PER_SLICE=3``). Elaboration fails for a value outside 2 to 4 or
one that differs from the package's. User u (0 to U-1) is served by
slice u / ``USERS_PER_SLICE`` (integer division) in lane u mod
``USERS_PER_SLICE``. Every width, field and bound below that depends on the
user count is given in U, with its value at the default where it helps.

The adder tree has L = ceil(log2 U) levels, 3 at the default and 4 for 12 or
16 users. Every bound in this document that passes through the tree is given
for L = 3 and is one edge later for L = 4.

1.2 Ports
~~~~~~~~~

The ports of ``jishui_flm`` are listed below. Budgets are external delays in
the SDC, fixed in picoseconds, and stay the same when the core clock rises to
1.2 GHz. Registered outputs are driven directly by a flip-flop.

=================== === ===== ========== ============ =================================================
Port                Dir Width Clock      Budget       Meaning
=================== === ===== ========== ============ =================================================
``clk_core``        in  1                             core clock, 868 ps (833 ps in the 1.2 GHz
                                                      revision)
``clk_axis``        in  1                             ingress clock, 1,666 ps
``clk_ring``        in  1                             ring clock, 10 ns
``rst_core_n``      in  1     async                   core reset, active low, minimum 40 ns
``rst_axis_n``      in  1     async                   ingress reset, active low, minimum 26.7 ns
``rst_ring_n``      in  1     async                   ring reset, active low, minimum 40 ns
``s_axis_tdata``    in  64    clk_axis   in 750 ps    beat data (plan Section 3)
``s_axis_tvalid``   in  1     clk_axis   in 750 ps    beat valid
``s_axis_tready``   out 1     clk_axis   out 700 ps   registered, 1 whenever neither the axis nor the
                                                      core domain is in reset
``s_axis_tlast``    in  1     clk_axis   in 750 ps    second beat of a segment, ignored on sample
                                                      beats
``s_axis_tdest``    in  4     clk_axis   in 750 ps    user number 0 to 15, of which U to 15 (8 to 15
                                                      at the default) have no lane
``s_axis_tuser``    in  1     clk_axis   in 750 ps    beat kind, 0 sample beat, 1 segment beat
``dac_i``           out 16    clk_core   out 400 ps   registered summed I sample, signed
``dac_q``           out 16    clk_core   out 400 ps   registered summed Q sample, signed
``dac_valid``       out 1     clk_core   out 400 ps   registered, 1 in every core cycle outside core
                                                      reset
``epoch_strobe``    in  1     clk_core   in 350 ps    epoch strobe, counted on its rising edge
``ring_in_valid``   in  1     clk_ring   in 4 ns      ring beat valid
``ring_in_data``    in  48    clk_ring   in 4 ns      ring beat (Section 4)
``ring_out_valid``  out 1     clk_ring   out 4 ns     registered ring beat valid
``ring_out_data``   out 48    clk_ring   out 4 ns     registered ring beat, meaningful only with
                                                      ``ring_out_valid``
``scan_en``         in  1     all        in 4 ns      scan enable, 1 in scan_shift, 0 in func
``scan_mode``       in  1     all        in 4 ns      scan mode, 1 in scan_shift, 0 in func
``scan_in``         in  11    all        in 4 ns      chain inputs (Section 6), scan_shift only
``scan_out``        out 11    all        out 4 ns     chain outputs (Section 6), scan_shift only
=================== === ===== ========== ============ =================================================

The reset pins feed only the first stage of a synchronizer and carry no
budget. The scan budgets apply in scan_shift, where every clock runs at 10 ns.
In func the scan ports carry nothing, and they are still timed on the clock of
their chain with the budgets of the core-clock pins beside them (350 ps in, as
``epoch_strobe``, and 400 ps out, as the DAC).

1.3 Figures that depend on the size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is built at two sizes from the same RTL, the eight-user design and
the twelve-user derivative. The top's ports, the ring beat, the register
addresses and the numbering of the scan chains are the same at both sizes. Everything seen at
the ports and registers that changes with the size is listed below, with the
section that specifies it. Per-user fields are those of ``USER_ENABLE``,
``UNDERRUN``, ``OVERRUN``, ``MISSED_EPOCH`` and ``SEG_LATE`` and the
``SEG_OVERFLOW`` field of ``INGRESS``.

============================================================ ========================== ==========================
Item                                                         Eight users                Twelve users
============================================================ ========================== ==========================
``USERS_PER_SLICE`` (N)                                      2                          3
users (U)                                                    8                          12
``s_axis_tdest`` values with no lane (Section 2.2)           8 to 15, ``BAD_DEST``      12 to 15, ``BAD_DEST``
segment queues that can be written                           0 to 7                     0 to 11
per-user fields (Section 4.3)                                [7:0], with [31:8] read 0  [11:0], with [31:12] read
                                                             ([15:8] in ``INGRESS``)    0 ([15:12] in ``INGRESS``)
``BAD_DEST`` and ``FORMAT_ERROR`` in ``INGRESS``             [16] and [17]              [16] and [17]
``chip_wr_lane`` and ``seg_wr_lane``, $clog2(N) bits         1 bit                      2 bits, lane 3 ignored
``lane_en``, ``status_underrun`` and ``status_overrun``      2 bits                     3 bits
``lane_out_i`` and ``lane_out_q`` (Section 5.1)              32 bits, {lane 1, lane 0}  48 bits, {lane 2, lane 1,
                                                                                        lane 0}
slice signal pins, clocks, resets and scan included          263                        300
adder tree levels L                                          3                          4
epoch latency, strobe sampled at edge k (Section 3)          25 cycles, first aligned   26 cycles, first aligned
                                                             sample at k+24             sample at k+25
other bounds that pass through the tree (Section 8)          as given                   one edge later
loader round (Section 8.3)                                   8 core clocks              12 core clocks
last segment beat to staging register (Section 8.3)          29 core clocks             37 core clocks
every user restaged after a strobe at edge k (Section 8.3)   staging register by k+25   staging register by k+33
stale head discarded after a strobe at edge k (Section 8.3)  by k+14                    by k+18
per-user rate, 1.2 GHz, strobes every 2,000 core clocks      0.246 samples per core     0.163 samples per core
                                                             clock                      clock (0.164 with strobes
                                                                                        3,000 or more apart)
per-user rate, 1.152 GHz, strobes every 2,000 core clocks    0.256, so the per-user     0.170 samples per core
                                                             limit of 0.25 binds        clock (0.171 with strobes
                                                                                        3,000 or more apart)
============================================================ ========================== ==========================

The row for the last segment beat holds with at most one stale segment ahead
of it in the queue. The rates divide the aggregate limit of plan Section 4.2
equally among the users, each of which receives one segment per strobe, so
the segment load grows with the number of users (plan Section 17.9). The
workload case of each size is generated at the 1.2 GHz limit. ``ID`` reads
the same at both sizes, so software finds the size by the probe of
Section 4.3.

------------
2. Ingress
------------

2.1 Transfers
~~~~~~~~~~~~~

A transfer happens at a rising ``clk_axis`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both 1. ``s_axis_tready`` is lowered only by a reset, never
by a full queue or a full buffer, so the ingress accepts one beat per
``clk_axis`` cycle. Chip beats are written into the user's buffer at its write
count without any stall. A chip written over samples that a user still needs
is flagged on the read side as a write-over-read.

2.2 Segment pairing
~~~~~~~~~~~~~~~~~~~

The ingress holds at most one first half. The outcome of every transfer, given
what is held, is listed below. Users x and y are numbers 0 to U-1.

================== ============================================ ==============================================
Held               Transfer                                     Outcome
================== ============================================ ==============================================
nothing            sample beat for user x                       chip written to x's buffer
nothing            segment beat, ``tlast`` 0, user x            held as x's first half
nothing            segment beat, ``tlast`` 1, user x            dropped, ``FORMAT_ERROR``
nothing            any beat for U to 15                         discarded, ``BAD_DEST``
first half of x    segment beat, ``tlast`` 1, user x            segment complete. Queued if x's queue has
                                                                room, otherwise dropped with
                                                                ``SEG_OVERFLOW[x]``
first half of x    segment beat, ``tlast`` 0, user y or x       first half of x dropped, ``FORMAT_ERROR``.
                                                                The new beat is held as a first half
first half of x    segment beat, ``tlast`` 1, user y            first half of x dropped, ``FORMAT_ERROR``.
                                                                The new beat is dropped too
first half of x    sample beat for user y or x                  first half of x dropped, ``FORMAT_ERROR``.
                                                                The chip is written
first half of x    any beat for U to 15                         first half of x dropped, ``FORMAT_ERROR``.
                                                                The beat is discarded, ``BAD_DEST``
================== ============================================ ==============================================

A held first half waits without a time limit. An axis or a core reset drops
it.

2.3 Queue capacity
~~~~~~~~~~~~~~~~~~

Each user's queue holds 8 segments. The loader moves the head into the user's
staging register only once its strobe is next, so a user can hold 9 segments
while its head is for the next strobe, and 8 otherwise. A segment to a full
queue is dropped whole, changes no entry and sets ``SEG_OVERFLOW`` for the
user. A slot that the loader frees is seen as free by the write side after the
read-pointer crossing (Section 8.3).

----------------------
3. DAC and epoch ports
----------------------

``dac_valid`` is 1 in every core cycle once the core is out of reset. ``dac_i``
and ``dac_q`` carry the saturated sum of all users (plan Section 5.4) and are 0
while the core is in reset. A user contributes 0 while it is disabled, before
its first aligned sample and while it is lost.

A strobe is captured when ``epoch_strobe`` is sampled high at a ``clk_core``
edge outside core reset after being sampled low at the previous edge, which
may be the last edge in core reset. A level held high counts once. A strobe
already high when the core leaves reset counts only after it has been seen
low. The first aligned sample of a strobe sampled at edge k is launched at
edge k+21+L, which is k+24 at the default (plan Section 9).

---------
4. Ring
---------

4.1 Beats
~~~~~~~~~

The ring carries one 48-bit beat per ``clk_ring`` cycle with no back-pressure.
The fields are listed below.

========= ======= ===========================================================
Bits      Field   Meaning
========= ======= ===========================================================
[47:46]   cmd     0 read request, 1 write request, 2 read response,
                  3 write response
[45:40]   node    node number
[39:32]   addr    register address
[31:0]    data    write data in a write request, register value in a response
========= ======= ===========================================================

4.2 Forwarding and execution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat presented on ``ring_in_*`` in cycle c leaves on ``ring_out_*`` in cycle
c+2 (an input register and an output register). A request (cmd 0 or 1) whose
node equals ``RING_NODE`` is executed and leaves as its response (cmd 2 or 3)
with the same node and addr. Every other beat, including a response that
carries this node's number, passes unchanged. A cycle without a beat leaves
``ring_out_valid`` 0 two cycles later. While the ring domain is in reset,
arriving beats are dropped and ``ring_out_valid`` is 0.

A request is executed at the edge that loads the output register. A write
takes effect at that edge, and a read has no side effect. Either response
carries the register's value after that edge, including any status bit set at
the same edge. Consecutive requests are executed in order, so a read after a write to the
same register returns the written value.

4.3 Registers
~~~~~~~~~~~~~

The registers are 32 bits wide and are listed below. Unlisted addresses read
0 and ignore writes, and so do the unused bits of every register. A write to a
read-only register is ignored, and its response carries the register's value.

====== ================ ====== =============== =========================================
Addr   Name             Access Reset           Bits
====== ================ ====== =============== =========================================
0x00   ``ID``           RO     32'h464C_4D01   identification
0x01   ``USER_ENABLE``  RW     0               [U-1:0] enable of users U-1 to 0
0x02   ``EPOCH``        RO     follows core    [7:0] ``epoch_next`` as seen in the ring
                                               domain, 0 while the core is in reset
0x04   ``UNDERRUN``     W1C    0               [U-1:0] sticky, a user entered lost with
                                               d < 3, or the window outside the first
                                               512 samples (plan Section 6.2)
0x05   ``OVERRUN``      W1C    0               [U-1:0] sticky, a user entered lost with
                                               d > 480 otherwise (write-over-read)
0x06   ``MISSED_EPOCH`` W1C    0               [U-1:0] sticky, an enabled user had nothing
                                               staged at a strobe
0x07   ``SEG_LATE``     W1C    0               [U-1:0] sticky, a stale segment was
                                               discarded
0x08   ``INGRESS``      W1C    0               [U-1:0] ``SEG_OVERFLOW`` per user,
                                               [16] ``BAD_DEST``, [17] ``FORMAT_ERROR``
====== ================ ====== =============== =========================================

Bit u of a per-user field belongs to user u. The bits of those fields from U
upward read 0 and ignore writes, as [31:8] of ``USER_ENABLE`` and [15:8] of
``INGRESS`` do at the default. ``BAD_DEST`` and ``FORMAT_ERROR`` stay at [16]
and [17] for every value of ``USERS_PER_SLICE``.

``ID`` is the same at both sizes, because the eight-user netlist stays as
released. Software finds U from ``USER_ENABLE`` instead. It writes
32'hFFFF_FFFF, counts the ones from bit 0 upward in the write response, which
carries the register's new value, and then writes 0. Every lane is enabled
between the two writes, for at least one ring cycle (about 12 core clocks). A
strobe in that time would start every user that has a segment staged and set
``MISSED_EPOCH`` for every other one. The probe must therefore be made with
every user disabled and with no strobe sampled from the first write until one
ring cycle after the second write has been executed.

4.4 Status bits
~~~~~~~~~~~~~~~

An event sets its bit within the times of Section 8.2. Events travel on a
per-bit request and acknowledge handshake, so none is lost, and several events
between two reads show as one. Writing 1 to a bit clears it. If a hardware set and a
write-1-to-clear of the same bit meet at one edge, the bit stays set. The only
events that can be lost are those still in flight when their sender's or
receiver's domain is reset (plan Section 2.3).

``USER_ENABLE`` bits cross to the core through per-bit synchronizers, and each
bit takes effect on its own. ``EPOCH`` follows ``epoch_next`` through a Gray
synchronizer and lags it (Section 8.1).

4.5 Metal revision 1
~~~~~~~~~~~~~~~~~~~~

The metal revision of each routed top adds a read-only ``CAPABILITY``
register and moves the revision byte of ``ID``. Everything else in this
document holds for both revisions. The differences are listed below.

====== ================ ====== =============== =========================================
Addr   Name             Access Reset           Bits
====== ================ ====== =============== =========================================
0x00   ``ID``           RO     32'h464C_4D02   identification, revision byte [7:0] = 2
0x03   ``CAPABILITY``   RO     constant        [7:0] users U, [11:8] users per slice,
                                               [15:12] slices, [31:16] 0
====== ================ ====== =============== =========================================

In the base revision ``ID`` reads 32'h464C_4D01 and address 0x03 reads 0.
``CAPABILITY`` is the same in every cycle, including the first ring cycle
after any reset, and a write to it is ignored and answered with its value.
Its value at each size is given in the following table.

================= ============ ============== ========= =============
Size              [7:0] U      [11:8] users   [15:12]   Value
                               per slice      slices
================= ============ ============== ========= =============
Eight users       8            2              4         32'h0000_4208
Twelve users      12           3              4         32'h0000_430C
================= ============ ============== ========= =============

Software reads the size from ``CAPABILITY`` when ``ID`` reads revision 2 or
later, and uses the probe of Section 4.3 only on revision 1.

----------------
5. Slice ports
----------------

5.1 Ports
~~~~~~~~~

The ports of ``flm_slice`` are listed below. Every port is registered on the
slice side next to its pin. Budgets are external delays in the slice's SDC,
the top's share of each path, and hold in both revisions. N stands for
``USERS_PER_SLICE``, the slice's only parameter, whose default is
``flm_pkg::USERS_PER_SLICE``. W is ceil(log2 N), which is 1 at the default and 2 for three or four
users.

===================== === ===== ========== ============ ============================================
Port                  Dir Width Clock      Budget       Meaning
===================== === ===== ========== ============ ============================================
``clk_core``          in  1                             core clock
``clk_axis``          in  1                             ingress clock
``rst_core_n``        in  1     async                   raw core reset pin, synchronized inside
``rst_axis_n``        in  1     async                   raw ingress reset pin, synchronized inside
                                                        into the axis and core domains
``chip_wr_valid``     in  1     clk_axis   in 1,000 ps  chip write
``chip_wr_lane``      in  W     clk_axis   in 1,000 ps  lane 0 to N-1
``chip_wr_data``      in  64    clk_axis   in 1,000 ps  one chip in the beat's layout
``seg_wr_valid``      in  1     clk_core   in 521 ps    staging write
``seg_wr_lane``       in  W     clk_core   in 521 ps    lane 0 to N-1
``seg_wr_data``       in  114   clk_core   in 521 ps    segment bits [113:0], {gain[11:0],
                                                        accel[19:0], rate[37:0], phase[43:0]}
``epoch_swap``        in  1     clk_core   in 521 ps    distributed strobe, one cycle per strobe
``lane_en``           in  N     clk_core   in 521 ps    lane enables, already in the core domain
``lane_out_i``        out 16N   clk_core   out 521 ps   {lane N-1, ..., lane 0}, 16 bits each,
                                                        registered on the ungated clock
``lane_out_q``        out 16N   clk_core   out 521 ps   as ``lane_out_i``
``status_underrun``   out N     clk_core   out 521 ps   one-cycle pulse per lane on entering lost
                                                        with d < 3, or the window outside the
                                                        first 512 samples (plan Section 6.2),
                                                        registered
``status_overrun``    out N     clk_core   out 521 ps   one-cycle pulse per lane on entering lost
                                                        with d > 480 otherwise, registered
``scan_en``           in  1     all        in 4 ns      scan enable
``scan_mode``         in  1     all        in 4 ns      scan mode
``scan_in``           in  2     all        in 4 ns      [0] core chain, [1] axis chain
``scan_out``          out 2     all        out 4 ns     [0] core chain, [1] axis chain
===================== === ===== ========== ============ ============================================

Each budget gives the top 60% of the period, 521 ps of ``clk_core`` (500 ps
in the 1.2 GHz revision) and 1,000 ps of ``clk_axis``. The top's share covers
its register's clock to output, the buffered wire in the spine and the skew
between the top's and the slice's trees. After 25 ps of uncertainty the slice
keeps 322 ps (308 ps at 1.2 GHz) for its pin and the register next to it. The
chip write bus runs from the ingress in the west channel to the
``chip_wr_*`` pins of the east slices, which lie on their spine edge. Its
longest path from the west die edge is about 131 um in the eight-user die and
about 150 um in the twelve-user die, within its 1,000 ps. The 4 ns scan
budgets apply in scan_shift. In func each slice chain port has the budget of
its own clock's data pins (``scan_in[0]`` and ``scan_out[0]`` on
``clk_core``, ``scan_in[1]`` and ``scan_out[1]`` on ``clk_axis``).

5.2 Timing at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges below are rising ``clk_core`` edges at which the slice's pin registers
sample their inputs. A lane number of N or more on ``chip_wr_lane`` or
``seg_wr_lane``, which exists only for N = 3, is ignored.

- ``seg_wr_valid`` sampled 1 at edge x fills the lane's staging register and
  sets its valid bit at edge x+1. A write to a lane whose staging register is
  already full replaces the segment. The top never does this.
- ``epoch_swap`` sampled 1 at edge x swaps every lane at edge x+1, using the
  ``lane_en`` sampled at edge x. If ``seg_wr_valid`` is sampled at the same
  edge x, the swap takes the segment staged before it and the new segment stays
  staged. The top never does this either.
- The first aligned sample of that swap appears on ``lane_out_*`` from edge
  x+15.
- ``lane_en`` sampled 0 at edge x clears the lane's output from edge x+1 and
  clears ``live``. The lane clock has its last edge at x+1, which clears every
  sample marker in the lane, and is gated from edge x+2.

--------
6. Scan
--------

The chains are numbered as listed below. Slice chain numbers are the indices
of the slice's own ``scan_in`` and ``scan_out``.

============= ======================================= ============
Top index     Chain                                   Clock
============= ======================================= ============
2s            core chain of slice s (s = 0 to 3)      ``clk_core``
2s+1          axis chain of slice s                   ``clk_axis``
8             top core chain                          ``clk_core``
9             top axis chain                          ``clk_axis``
10            top ring chain                          ``clk_ring``
============= ======================================= ============

-----------------------------
7. Where requests meet
-----------------------------

Every case in which two requests can meet on one address or resource is
listed below with its outcome, or with the statement that the order is free.

========================================================================== ==============================================================
Case                                                                       Outcome
========================================================================== ==============================================================
chip write and read of the same buffer word in one cycle                   Happens only when the read is for an underrun or a
                                                                           write-over-read. The window is invalid, so the data read is
                                                                           never used (plan Section 6.4).
segment to a full queue                                                    Dropped whole, ``SEG_OVERFLOW[user]`` set, no entry changed,
                                                                           ``s_axis_tready`` stays 1.
segment arriving as the loader frees a slot in its queue                   Order free within the read-pointer crossing (Section 8.3). The
                                                                           segment is queued or dropped with ``SEG_OVERFLOW``.
queue write and loader read of one queue                                   Never the same entry. The writer advances its pointer only
                                                                           after both halves are in the store, and each side uses only
                                                                           entries that the other's synchronized pointer releases.
strobe while a segment is being staged                                     The loader issues no slice write from the capture until the
                                                                           swap. A write issued before the capture reaches the staging
                                                                           register before the swap, since the write path is no deeper than the strobe's,
                                                                           and is applied at that strobe.
ring write-1-to-clear and hardware set of the same status bit at one edge  The bit stays set. The write response shows it set.
ring read and hardware set of the same bit at one edge                     The read shows the bit set.
two strobes closer than 64 core clocks                                     Both are captured, both increment ``epoch_next`` and both swap
                                                                           every user. The later one may find users with nothing staged,
                                                                           which set ``MISSED_EPOCH`` if enabled, and their segments are
                                                                           later discarded with ``SEG_LATE``.
segment later than the minimum lead                                        Applied at its strobe, or that strobe sets ``MISSED_EPOCH``
                                                                           for an enabled user and the segment is discarded with
                                                                           ``SEG_LATE`` when it reaches the head. Which of the two is
                                                                           free. It is never applied at a later strobe.
beat for user number U to 15                                               Discarded and ``BAD_DEST`` set, for sample and segment beats.
                                                                           A held first half is dropped with ``FORMAT_ERROR``.
chip beat between the two halves of a segment                              The first half is dropped with ``FORMAT_ERROR``. The chip is
                                                                           written. The second half then arrives with nothing held and is
                                                                           dropped with ``FORMAT_ERROR``.
enable and strobe in the same cycle at the slice pins                      The user counts as enabled at that swap. From the ring the
                                                                           enable's crossing latency varies by one core clock, so for a
                                                                           strobe within that window the order is free. The user then
                                                                           starts at this strobe or waits for the next.
disable while a segment is staged                                          The segment stays staged and the next strobe consumes it
                                                                           without effect or flag. If the user is enabled again before
                                                                           that strobe, it starts there.
staging write and swap on one lane                                         Never in the same cycle, because the loader pauses from
                                                                           capture to swap.
strobe while the core is in reset                                          Ignored.
strobe during an axis reset                                                Counted. Nothing is staged, so every enabled user sets
                                                                           ``MISSED_EPOCH``.
status event in a domain that is in reset                                  Not raised. A handshake in flight is dropped as in plan
                                                                           Section 2.3.
beat accepted after a reset pin falls and before ``s_axis_tready`` falls   An axis reset empties the buffers and queues, so the beat is
                                                                           lost. Under a core reset alone a chip is written and kept, and
                                                                           a segment beat is lost, with or without ``FORMAT_ERROR``.
underrun and write-over-read                                               Only one event per entry into lost, chosen as in plan Section
                                                                           6.3.
========================================================================== ==============================================================

-----------------------------
8. Timing bounds
-----------------------------

The bounds below follow from the RTL. Edges are rising edges of the clock
named, counted from the first edge after the event, and an edge written as
k+n is the n-th edge after edge k. A synchronizer whose first stage goes
metastable delays its output by one edge, and the count in parentheses is the
count in that case. A bound marked exact holds in every case.

8.1 Ring, enables and epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing of the ring, the user enables and the epoch is listed below. A
ring request is executed at the edge that loads the output register.

================================================== ======================================== ============================================
From                                               To                                       Bound
================================================== ======================================== ============================================
beat on ``ring_in_*`` in ring cycle c              the beat or its response on              in cycle c+2, exact
                                                   ``ring_out_*``
``USER_ENABLE`` write executed at ring edge r      ``lane_en`` loaded at the slice pin      4th core edge after r (5th)
                                                   register
``USER_ENABLE`` write of 0 executed at edge r      user absent from ``dac_*``               from the 11th core edge after r (12th)
``lane_en`` falling at the slice pins, edge F      lane output 0, lane clock gated, user    from F+1, F+2 and F+7, exact
                                                   absent from ``dac_*``
``epoch_strobe`` sampled at core edge k            first aligned sample launched on         at k+24, 25 edges against a budget of 30,
                                                   ``dac_*``                                exact
``epoch_strobe`` sampled at core edge k            ``EPOCH`` read returns the new           for a read executed at the 3rd ring edge
                                                   ``epoch_next``                           after core edge k+2 or later (4th)
================================================== ======================================== ============================================

``EPOCH`` lags because the strobe steps ``epoch_next`` at edge k+1 and a Gray
copy of it, loaded at k+2, crosses to the ring.

8.2 Status bits
~~~~~~~~~~~~~~~

Every status event is held for one clock in an event register, which then
offers it to the ring on its bit's request and acknowledge handshake. The
event registers load at the edges below.

- ``UNDERRUN`` and ``OVERRUN``: the slice's ``status_underrun`` or
  ``status_overrun`` pin register, two core edges after the phase register
  holds the offending phase (plan Section 6.3).
- ``MISSED_EPOCH``: core edge k+3 for a strobe sampled at edge k, judged with
  the enables that the slice pins hold for the swap.
- ``SEG_LATE``: the core edge at which the loader discards the stale segment
  (Section 8.3).
- ``INGRESS``: the ``clk_axis`` edge after the transfer edge of the beat.

The time from the event register to the bit is listed below. A read executed
at the edge that sets a bit already shows it.

================================================== ======================================== ============================================
From                                               To                                       Bound
================================================== ======================================== ============================================
event register loads at edge e                     status bit set, no handshake of the bit  request at edge e+1 of the same clock, bit
                                                   in flight                                set at the 3rd ring edge after e+1 (4th)
event register loads at edge e                     status bit set, the bit's last handshake at the latest at the 9th ring edge after e
                                                   in flight                                (12th)
================================================== ======================================== ============================================

The second row applies when the same bit's previous event is still in its
handshake, which must finish, with its acknowledge returned and removed,
before the new event is offered.

8.3 Ingress and segments
~~~~~~~~~~~~~~~~~~~~~~~~

The timing of chips and segments from the ingress to the slices is listed
below. A head segment is one at the head of its queue. Each stale segment
ahead of it in the queue adds U core clocks to the last three rows, because
the loader reads every user's queue once in U core clocks. The loader's
steps are derived in plan Section 7.5.

================================================== ======================================== ============================================
From                                               To                                       Bound
================================================== ======================================== ============================================
chip transfer at ``clk_axis`` edge t               slice pin register, chip SRAM write edge t+2 and t+3, exact
chip SRAM write edge                               chip counted in the window check         from the 3rd core edge after it (4th), so
                                                   (Ws_sync)                                after more than 2 and at most 4 core clocks
loader pops a queue entry at core edge p           write side sees the slot free            for a segment whose last beat is accepted at
                                                                                            the 2nd ``clk_axis`` edge after p or later
                                                                                            (3rd)
last segment beat accepted at axis edge t          segment in the user's staging register,  within 13+2U core clocks, 29 at the default
                                                   at most one stale segment ahead          (minimum lead 64)
strobe sampled at core edge k                      every user restaged, each with one stale slice pin register by k+8+2U, staging
                                                   segment ahead                            register by k+9+2U, which are k+24 and k+25
                                                                                            at the default (minimum spacing 64)
strobe sampled at core edge k                      ``seg_wr_valid`` sampled 0 at the slice  at edges k+3 to k+6, exact
                                                   pins
strobe sampled at core edge k                      head segment made stale by it discarded, by core edge k+6+U, k+14 at the default
                                                   ``SEG_LATE`` event
stale segment's last beat accepted at edge t       head segment discarded, ``SEG_LATE``     within 10+U core clocks of t (18 at the
                                                   event, nothing staged for its user       default), or by core edge k+6+U if a strobe
                                                                                            sampled at edge k falls in that time
stale segment's last beat accepted at edge t       head segment discarded, ``SEG_LATE``     by core edge k+6+U of the strobe k that
                                                   event, a segment staged for its user     consumes the staged segment
================================================== ======================================== ============================================

A segment whose last beat comes later than the minimum lead is outside the
specification, and its outcome is the one given in Section 7.

8.4 Resets
~~~~~~~~~~

The ports' response to each reset pin is listed below. Each domain acts at its
third edge after the pin changes (its fourth if the first stage of its
synchronizer goes metastable), and the slice's own synchronizers may act one
edge apart from the top's.

================================================== ======================================== ============================================
From                                               To                                       Bound
================================================== ======================================== ============================================
``rst_axis_n`` or ``rst_core_n`` falls             ``s_axis_tready`` 0                      from the 3rd ``clk_axis`` edge (4th)
later of ``rst_axis_n`` and ``rst_core_n`` rises   ``s_axis_tready`` 1                      from the 3rd ``clk_axis`` edge (4th)
``rst_core_n`` falls                               ``dac_valid``, ``dac_i`` and ``dac_q`` 0 from the 3rd core edge (4th)
``rst_core_n`` rises                               ``dac_valid`` 1                          from the 3rd core edge (4th)
``rst_axis_n`` falls                               every user's output 0 on ``lane_out_*``  from the 17th and the 23rd core edge (18th
                                                   and in ``dac_*``                         and 24th)
``rst_ring_n`` falls                               ``lane_en`` 0 at the slice pin register, at the 4th core edge, from the 5th and from
                                                   every user's output 0 on ``lane_out_*``  the 11th (5th, 6th and 12th)
                                                   and in ``dac_*``
``rst_ring_n`` falls                               ``ring_out_valid`` 0, arriving beats     from the 3rd ring edge (4th), for every beat
                                                   dropped                                  sampled from the 2nd ring edge on (3rd)
``rst_ring_n`` rises                               first beat taken and executed            sampled at the 3rd ring edge (4th) and
                                                                                            executed at the next
================================================== ======================================== ============================================

A user turns lost near a validity boundary within the lag of the write count
(plan Section 6.1). In the first cycle in which ``s_axis_tready`` is 1 after a
reset, a transfer is accepted and handled normally. The same holds for the
first ring beat taken after a ring reset and for a strobe sampled in the first
core cycle after a core reset, subject to the rising-edge rule of Section 3.
