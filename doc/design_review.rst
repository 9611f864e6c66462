=========================
Jishui-FLM Design Review
=========================

The table below lists every fault that the two reviews of the plan could show,
rows R from the first review and rows S from the second, each with its
severity, its fix and the test or run that covers it. Rows D are faults of
the specification found later, while the bench was written. Rows T come from
a third review, of the plan at two users per slice, and rows M record the
mutants that survived the two-user draws with the reason no test catches
them.

+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| Id   | Failing case                                   | Severity  | Fix or reason for none                     | Covered by                       |
+======+================================================+===========+============================================+==================================+
| R1   | A user disabled through a core reset gets no   | serious   | The lane gate is forced open while the     | make signoff (four-state         |
|      | clock edge behind its closed lane gate, so its |           | synchronized core reset is asserted. The   | simulation, all users disabled   |
|      | synchronous reset never acts and a stale or    |           | ungated lane output register is cleared on | through reset, DAC 0 and never   |
|      | unknown output is summed into the DAC. A ring  |           | disable, and the clock is gated after one  | X), +test=enable,                |
|      | write of enable 0 mid-stream leaves the last   |           | more edge, which clears every sample       | +test=reset_core,                |
|      | output (for example I = +12,000) as a DC       |           | marker. A newly enabled user is zero until | +test=reset_ring,                |
|      | offset.                                        |           | its first aligned sample.                  | +test=lane_gate                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R2   | The spine is 20 um wide while top channels may | serious   | The spine is the top's placement region,   | CI floorplan check (every        |
|      | be at most 10 um. A 10 um spine cannot hold    |           | which the slices face, sized by the top's  | channel against 10 um, spine     |
|      | the top's 2,322 um2 of cells and SRAMs (about  |           | own area. A channel is any other gap and   | width and utilization on the     |
|      | 2,750 um2 with scan and the clock tree), and   |           | is at most 10 um.                          | placed top)                      |
|      | an 8.36 um SRAM in it leaves no room for pin   |           |                                            |                                  |
|      | access.                                        |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R3   | Twelve users at 0.25 samples per clock need    | serious   | The aggregate limit, 4 f_axis / f_core     | +test=workload (at the 1.2 GHz   |
|      | 3.46 G samples/s, but the ingress carries 2.4  |           | less the segment beats, is specified (2.0  | limit, buffers 48 samples ahead, |
|      | G. At 0.17 each the 1.2 GHz revision underruns |           | samples per clock at 1.2 GHz). A user      | no underrun), +test=underrun (2% |
|      | after about 77,000 cycles, beyond a short      |           | sample counts only if its chips had been   | above the limit, flags raised)   |
|      | bench run, and a user figure that counts every |           | written.                                   |                                  |
|      | clock would still read 1000.                   |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R4   | One fraction register feeding all three Horner | serious   | The fraction travels in a delay line with  | +test=epoch_latency (bit exact   |
|      | steps gives step 3 the fraction of a sample    |           | one tap per Horner step, duplicated for I  | from 30 cycles before to 30      |
|      | about four cycles later (0.68 off at rate      |           | and Q. The gain and an epoch marker travel | after an epoch, gain and phase   |
|      | 0.17). The gain swapped with the phase reaches |           | with the sample.                           | changing, nonzero rate and rate- |
|      | the gain stage ten cycles early, so ten old    |           |                                            | of-rate, saturation case)        |
|      | samples get the new gain.                      |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R5   | Staging twelve segments takes 16 to 20 core    | moderate  | Staged segments carry a valid bit that the | +test=epoch_spacing (spacings    |
|      | cycles. Two strobes 8 cycles apart swap some   |           | swap consumes. Strobe spacing and segment  | around the minimum, leads from 1 |
|      | users twice and others once, and a segment     |           | lead are at least 64 core clocks. A user   | to 40 cycles)                    |
|      | arriving 15 cycles before a strobe reaches     |           | with nothing staged keeps its trajectory   |                                  |
|      | some users in time and others not, with no     |           | and sets MISSED_EPOCH. The loader issues   |                                  |
|      | flag.                                          |           | no write from capture to swap.             |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R6   | The epoch table counted the slice pin register | minor     | The table reads 26 cycles with 4 spare. A  | +test=epoch_latency (latency of  |
|      | and the swap as one stage and the read address |           | window prefetch from the staged segment    | every epoch, fails above 30)     |
|      | register as none, so the path is 26 cycles,    |           | can recover up to 4.                       |                                  |
|      | not 24.                                        |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R7   | At 56% and 3:2 the slice is about 68 x 103 um. | moderate  | The SRAMs are split between the outer long | CI floorplan check (macro        |
|      | Three 33.6 um SRAMs stacked on one edge need   |           | and short edges with their pin edges       | legality, halos and orientation  |
|      | 100.8 um plus halos, and four users would need |           | toward their lanes (MY). The sizes were    | on the trial floorplan)          |
|      | 134.4 um against 118 um. The first outline of  |           | corrected.                                 |                                  |
|      | 70 x 105 um was 53.4%, not 56%.                |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R8   | 56% utilization had no stage or tolerance.     | moderate  | 56% is the routed base figure within one   | CI floorplan check (placed       |
|      | Routing adds 8 to 24% of cell area, and a 3%   |           | point. CI holds the placed slice to a band | utilization band), make signoff  |
|      | ECO round adds about one point on a frozen     |           | from the trial run. The 1.2 GHz revision   | (routed utilization, both        |
|      | outline.                                       |           | may add about one point.                   | revisions)                       |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R9   | The grid is frozen before the 1.2 GHz          | moderate  | The base grid is built to 0.9% in the      | make signoff (static IR of the   |
|      | revision, which draws 4% more power, so a base |           | slice and 1.8% at the top.                 | base database at the 1.2 GHz     |
|      | slice at 0.97% drop would fail its 1% share    |           |                                            | revision's power, before netlist |
|      | after the ECO with no way to add straps.       |           |                                            | freeze)                          |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| R10  | The SRAM clock advance of about 50 ps at SS    | minor     | A few hold buffers per SRAM input are      | make signoff (hold at FF in      |
|      | shrinks to about 28 ps at FF, while the        |           | budgeted at FF. Only the 80 timed inputs   | every mode), hold-buffer count   |
|      | typical-only hold of 50 ps stays, leaving      |           | need them, since the write mask is tied    | in the run record                |
|      | roughly zero hold slack.                       |           | high.                                      |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| S1   | A segment for strobe 5 arrives 10 cycles       | serious   | Every segment carries an 8-bit epoch tag,  | +test=epoch_spacing (late        |
|      | before it. The user misses strobe 5, applies   |           | and the core counts strobes. The loader    | segments, MISSED_EPOCH and       |
|      | that segment at strobe 6 and every later one a |           | discards a stale segment and sets          | SEG_LATE checked)                |
|      | strobe late, so it stays an epoch behind for   |           | SEG_LATE, so a late segment is never       |                                  |
|      | good with no flag.                             |           | applied.                                   |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| S2   | A ninth segment reaches a full queue. Lowering | serious   | s_axis_tready is never lowered for a full  | +test=queue_full                 |
|      | s_axis_tready stalls every user's chips behind |           | queue. The segment is dropped and          |                                  |
|      | it and underruns all twelve, while dropping it |           | SEG_OVERFLOW is set for the user. Beats    |                                  |
|      | silently leaves the user on an old trajectory  |           | for user numbers 12 to 15 are discarded    |                                  |
|      | unnoticed.                                     |           | and BAD_DEST is set.                       |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| S3   | With a 9-bit phase integer and one lap bit, a  | serious   | The phase integer has 16 bits (7 lap bits) | +test=underrun (underrun held    |
|      | long underrun that lets the phase run 512      |           | and the write count 16 bits in samples,    | for longer than one buffer lap)  |
|      | samples ahead of the writer looks like a full, |           | compared as a signed difference. The lost  |                                  |
|      | valid buffer, and the user resumes on chips    |           | latch holds the user at zero until its     |                                  |
|      | written for another time.                      |           | next swap.                                 |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| S4   | The loader stages a segment for a disabled     | serious   | The staging register and its valid bit are | +test=enable (segments staged    |
|      | user whose lane clock is stopped. The staging  |           | on the ungated core clock, and every       | while disabled, enable around a  |
|      | register keeps its old contents while the      |           | strobe consumes the staged segment whether | strobe)                          |
|      | loader's copy marks it staged, so the user     |           | the user is enabled or not.                |                                  |
|      | swaps to a stale segment or never gets one     |           |                                            |                                  |
|      | staged again.                                  |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| D1   | After an axis reset only samples 0 to Ws-1     | moderate  | Until 128 chips have been written after    | +test=reset_axis,                |
|      | exist. A segment whose phase integer is 0 (or  |           | the axis reset, a window at n = 0 or past  | +test=reset_core (n = 0 and      |
|      | 65535) reads d = Ws - n >= 3 as valid, so the  |           | the write count is an underrun. The flag   | n = 65535 before the first 128   |
|      | window uses sample n-1, which was never        |           | survives a core reset with the chips.      | chips, n = 1 valid)              |
|      | written, and the user outputs unknown data.    |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T1   | The plan gives a die height of 245.160 um but  | minor     | The floorplan script moves each slice row  | top_route_5 (detailed route with |
|      | two slices of 118.800 um and a 7.128 um        |           | by up to 0.432 um for fin-grid and track   | no violation), make measure (pin |
|      | channel make 244.728 um, and slice pins spaced |           | alignment, which leaves 0.216 um at each   | sides)                           |
|      | from a 12 nm track origin would sit 24 nm off  |           | die edge. The plan now gives the sum.      |                                  |
|      | the top's M4 tracks.                           |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T2   | The stacked store SRAMs (67.2 um with halos)   | moderate  | None in the layout: global routing reached | top_route_5 (global route with   |
|      | face not only slice3's outer 59 um of pins but |           | those pins around the column. The plan     | no overflow, setup +126.6 ps)    |
|      | also its two clock pins and about 20 lane_out  |           | text is corrected.                         |                                  |
|      | pins, the layout that overflowed at the north  |           |                                            |                                  |
|      | end in top_place_2.                            |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T3   | At the 1.2 GHz aggregate limit demand equals   | moderate  | The plan now states that gaps are made up  | +test=workload (no underrun,     |
|      | supply (2.000 samples per clock), so a gap in  |           | only below the limit. The workload offers  | 1000 samples per kcycle per      |
|      | the stream is never made up, and gaps adding   |           | 1.972 samples per clock against 1.974 with | user), +test=underrun            |
|      | up to about 950 clk_axis cycles empty a buffer |           | a beat in every clk_axis cycle.            |                                  |
|      | that started 480 samples ahead.                |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T4   | The plan calls the segment and strobe paths    | moderate  | The loader issues no slice write from the  | +test=epoch_spacing (strobes 1   |
|      | equal in depth, but the strobe path has two    |           | capture edge until the swap, so only       | to 40 cycles after a segment)    |
|      | distribution registers and the write path one. |           | writes issued before the capture are in    |                                  |
|      | A writer building equal depth would apply a    |           | flight. The text now says the write path   |                                  |
|      | segment issued on the capture edge one strobe  |           | is no deeper than the strobe's.            |                                  |
|      | late.                                          |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T5   | The outline formula with the figures given     | minor     | The floorplan script sizes with its own    | slice_route_5 (55.5% routed),    |
|      | (tap area 41 um2) yields 9,371 um2 and a width |           | tap estimate (79 um2), which the plan now  | make measure                     |
|      | of 79.056 um, not the 79.488 um built.         |           | gives, and rounds to the nearest grid      |                                  |
|      |                                                |           | step.                                      |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T6   | The slice has 263 signal pins, not 265, about  | minor     | Text corrected. The 265 counted the two    | make measure (pin sides),        |
|      | 0.45 um apart, not 0.34 um; the user buses     |           | supply pins.                               | top_route_5                      |
|      | converge over 30 to 60 um, not about 20 um.    |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| T7   | An ECO budget of 1,200 instances is over 3% of | minor     | The plan gives the budget as 3% of the     | ECO sign-off configurations      |
|      | the slice's 38,970 instances (1,169).          |           | frozen database's instances; each ECO      | ([frozen] goals)                 |
|      |                                                |           | configuration states the count.            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M1   | A disabled user's lane clock keeps running     | minor     | None in the design. Sign-off's bench may   | +test=lane_gate (exact drain     |
|      | (gate test enable inverted, lane enable or     | (power)   | not reach inside the design, so no run can | edge, zero output through two    |
|      | drain stuck at 1, or scan_en stuck at 1 into   |           | see the gate's enable. Listed as a known   | strobes, exact restart, gate     |
|      | the test enable). No port shows it: the lane   |           | gap of the bench.                          | open into a core reset); not     |
|      | output register is ungated and clears, the     |           |                                            | observed                         |
|      | sample markers stay clear while the lane is    |           |                                            |                                  |
|      | disabled, and a user returns only through a    |           |                                            |                                  |
|      | swap that reloads its state.                   |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M2   | A chip buffer's write enable stuck at 1 writes | none      | None: no input sequence can observe it.    | +test=underrun, +test=workload   |
|      | the bus word into the slot of the user's next  |           |                                            |                                  |
|      | chip in every ingress cycle. That slot holds   |           |                                            |                                  |
|      | chip W-128, which no valid window reads (at    |           |                                            |                                  |
|      | most 496 samples lie between a window and the  |           |                                            |                                  |
|      | write count).                                  |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M3   | A chip buffer's read enable stuck at 1. The    | none      | None: not observable.                      | +test=epoch_latency              |
|      | window takes read data only in the cycle after |           |                                            |                                  |
|      | a read that it asked for, which returns the    |           |                                            |                                  |
|      | same word.                                     |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M4   | first_sample_s1 not cleared by the core reset, | none      | None: not observable.                      | +test=reset_core,                |
|      | or stuck at 1 in the tail-read condition: an   |           |                                            | +test=lane_gate, +test=enable    |
|      | extra tail read of the same chip, which equals |           |                                            |                                  |
|      | the cached word, and the swap refills both     |           |                                            |                                  |
|      | words before the window register.              |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M5   | new_chip taken from the previous offset alone  | none      | None: not observable.                      | +test=epoch_latency              |
|      | reads the head chip again after a sample at n  |           |                                            |                                  |
|      | mod 4 = 1, where the window lies in one word.  |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
