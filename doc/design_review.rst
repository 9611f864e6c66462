=========================
Jishui-FLM Design Review
=========================

The table below lists every fault that the two reviews of the plan could show,
rows R from the first review and rows S from the second, each with its
severity, its fix and the test or run that covers it. Rows D are faults of
the specification found later, while the bench was written. Rows T come from
a third review, of the plan at two users per slice. Rows M record the
mutants that survived the draws, M1 to M5 at two users per slice and M6 to M9
at three, with the reason no test catches them. Rows V come from a review of
the twelve-user derivative's plan before its layout, and rows U from a second
review of that plan by a reviewer who had no part in it. Rows W come from the
review of the spare cells and the first metal-only ECO of release 1.2.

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
|      | 65535) reads d = Ws - n >= 3 as valid, so the  |           | the write count is an underrun, and only   | n = 65535 before the first 128   |
|      | window uses sample n-1, which was never        |           | an underrun, whatever d reads. The flag    | chips, n = 1 valid),             |
|      | written, and the user outputs unknown data.    |           | survives a core reset with the chips.      | +test=underrun (n = 65000 and    |
|      |                                                |           |                                            | n = 0 with d > 480 before the    |
|      |                                                |           |                                            | first 128 chips, UNDERRUN alone) |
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
| M6   | At three users per slice a lane clock gate     | minor     | None in the design, as M1. No port shows a | +test=lane_gate; not observed    |
|      | again stays open: the gate's test enable       | (power)   | lane clock that runs while its user is     |                                  |
|      | inverted and the lane enable term (lane_en_pin |           | disabled.                                  |                                  |
|      | or lane_drain) stuck at 1 in the slice draw,   |           |                                            |                                  |
|      | and scan_en stuck at 1 into the test enable in |           |                                            |                                  |
|      | the top draw.                                  |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M7   | At three users per slice a chip buffer's write | none      | None: not observable, as M2.               | +test=underrun, +test=workload   |
|      | enable stuck at 1 at the SRAM pin (slice       |           |                                            |                                  |
|      | draw). The extra writes land in the slot of    |           |                                            |                                  |
|      | the user's next chip, which holds chip W-128   |           |                                            |                                  |
|      | and lies outside every valid window.           |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M8   | At three users per slice first_sample_s1 reset | none      | None: not observable, as M4.               | +test=reset_core,                |
|      | to 1, or not reset at all (top draw). The      |           |                                            | +test=lane_gate, +test=enable    |
|      | register follows first_sample, which the core  |           |                                            |                                  |
|      | reset holds at 0, so it is 0 from the second   |           |                                            |                                  |
|      | reset edge. A reset value of 1 gives one tail  |           |                                            |                                  |
|      | read, whose word the next swap replaces before |           |                                            |                                  |
|      | a window uses it.                              |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| M9   | At three users per slice a window's read       | none      | None: not observable, as M3.               | +test=epoch_latency              |
|      | enable stuck at 1 (top draw). The window takes |           |                                            |                                  |
|      | read data only in the cycle after a read that  |           |                                            |                                  |
|      | it asked for.                                  |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| V1   | The plan called the locked cells values        | moderate  | The locked cells settings are 56,000 and   | signoff run (size) on both       |
|      | ceilings. Read as the size check's bar, 2 x    | (wording) | 32,000, so the check's bar at 1.5 times is | derivative levels, runs          |
|      | 28,000 = 56,000 would need a setting of        |           | 84,000 and 48,000. The plan says so.       | flm12_slice_signoff_1 and        |
|      | 37,333, and a setting of 28,000 allows only    |           |                                            | flm12_top_signoff_1              |
|      | 42,000 synthesized cells against the slice's   |           |                                            |                                  |
|      | 52,698.                                        |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| V2   | The plan gave the older three-user outline,    | moderate  | The outline is sized from the derivative's | make measure on the derivative   |
|      | 95.5 x 143.1 um. At the eight-user slice's     |           | own synthesis, 96.336 x 144.720 um         | (routed utilization, run         |
|      | 0.131 um2 of routed cells per synthesized      |           | (13,941.7 um2), expected to route at       | flm12_slice_route_1), CI         |
|      | cell, 52,698 cells, three SRAMs and taps read  |           | 55.9%.                                     | floorplan check on the           |
|      | 57.2% on it, outside 55 to 57%, and about 58%  |           |                                            | derivative's placed slice        |
|      | after a 1.2 GHz round.                         |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| V3   | The derivative's RTL was already frozen, but   | minor     | The derivative's locked limits carry       | signoff run (goals:              |
|      | the plan added its outline goal only after the |           | die_area_um2 goals from the start, 14,200  | die_area_um2) on every           |
|      | first routed run, so those runs had no outline |           | um2 for the slice and 63,700 um2 for the   | derivative configuration         |
|      | bar.                                           |           | top, to be tightened to the built          |                                  |
|      |                                                |           | outlines.                                  |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U1   | The per-user limits of 0.164 (1.2 GHz) and     | moderate  | The plan gives the per-user limit as (4    | plan 17.9 (text), +test=underrun |
|      | 0.171 (1.152 GHz) kept the eight-user segment  |           | f_axis / f_core - 8U / T_strobe) / U,      | and +test=workload at twelve     |
|      | load, sigma = 0.004. Twelve users with one     |           | which is 0.163 and 0.170 for strobes every | users                            |
|      | segment each per strobe every 2,000 clocks     |           | 2,000 clocks. The 0.164 and 0.171 need     |                                  |
|      | give sigma = 0.006, so the limit is (2.000 -   |           | strobes at least 3,000 clocks apart. The   |                                  |
|      | 0.048) / 12 = 0.163. At 0.164 each the ingress |           | rate rows of the interface and the gap     |                                  |
|      | must carry 2.016 samples per clock against     |           | cost of plan 4.2 (G/3 at twelve users) are |                                  |
|      | 2.000, and a buffer 48 samples ahead underruns |           | corrected.                                 |                                  |
|      | after about 34,000 clocks. The 10,026-clock    |           |                                            |                                  |
|      | workload never shows it.                       |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U2   | make measure-1200 holds the 1.2 GHz slice to   | minor     | The plan states the band that make         | make measure-1200 on the         |
|      | 55 to 57%, and the derivative's base is        |           | measure-1200 holds and the headroom over   | derivative, ECO round record     |
|      | expected at 55.9 to 56.0%, about one point     |           | the base, about one point against 1.5 in   | (runs/eco12_slice_1.rst)         |
|      | (139 um2) below the top of the band. One round |           | the eight-user design. The record of each  |                                  |
|      | inside the 3% rule that adds 1,680 BUFx4       |           | round reports the area that it adds and    |                                  |
|      | (0.102 um2 each) adds 171 um2, or 1.23 points, |           | the area that its upsizing adds.           |                                  |
|      | and the slice reads 57.1%. Upsized cells are   |           |                                            |                                  |
|      | not counted in the 3% rule, yet they add area  |           |                                            |                                  |
|      | too.                                           |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U3   | No CI run checked the derivative's floorplan.  | minor     | ci-derivative places the derivative slice  | CI floorplan check of the        |
|      | make ci placed only the eight-user slice, and  |           | globally and runs the floorplan and scan   | derivative slice after global    |
|      | ci-derivative stopped at synthesis. A lane 2   |           | check on it. The plan gives the band, 51   | placement (make ci-derivative)   |
|      | SRAM off the 2.16 um grid, or                  |           | to 55%, around the 53.0% that the slice    |                                  |
|      | SLICE_SCAN_RETURN dropped from the settings    |           | read after global placement (run           |                                  |
|      | (scan_out[0] again driving 140 um through five |           | flm12_slice_route_1).                      |                                  |
|      | buffers), would pass every landing. The        |           |                                            |                                  |
|      | derivative also had no placed utilization      |           |                                            |                                  |
|      | band.                                          |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U4   | ID reads 32'h464C_4D01 at both sizes and no    | minor     | None in the RTL, which is frozen. ID stays | none (documented probe)          |
|      | field shows U, yet software must choose the    |           | as released, so that the eight-user        |                                  |
|      | per-user rate and 8 or 12 status bits. The     |           | netlist is unchanged. The interface        |                                  |
|      | only probe, writing 32'hFFFF_FFFF to           |           | documents the probe and allows it only     |                                  |
|      | USER_ENABLE and reading [11:0] back, enables   |           | with every user disabled and no strobe     |                                  |
|      | every lane for at least one ring cycle (12     |           | due.                                       |                                  |
|      | core clocks). A strobe in that time starts     |           |                                            |                                  |
|      | every user with a staged segment and sets      |           |                                            |                                  |
|      | MISSED_EPOCH for the others.                   |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U5   | The top's own drop estimate took 52 mW for     | minor     | The plan states that the estimate takes    | signoff run (ir) on both         |
|      | each slice, the older three-user slice's 52.5  |           | the derivative slice's power from that     | derivative tops,                 |
|      | mW rounded down. The 1.2 GHz slice draws 1.042 |           | slice's own sign-off run                   | flm12_top_signoff_1              |
|      | x 52.5 = 54.7 mW, so a top grid built to       |           | (TOP_SLICE_POWER_MW).                      |                                  |
|      | exactly 1.80% on the estimate reads 1.82% at   |           |                                            |                                  |
|      | the base power and 1.89% at 1.2 GHz. That      |           |                                            |                                  |
|      | misses the 1.8% build rule, though it stays    |           |                                            |                                  |
|      | under the 2% share.                            |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U6   | The interface gave the chip write bus as       | wording   | Text corrected. The 1,000 ps budget holds  | text                             |
|      | running to the far edge of the east slices,    |           | either way.                                |                                  |
|      | about 160 um, and 33.7 um longer in the        |           |                                            |                                  |
|      | twelve-user die. The bus ends at the east      |           |                                            |                                  |
|      | slices' chip_wr pins on their spine edge (x =  |           |                                            |                                  |
|      | 97.58 and 114.43 um), so its longest path from |           |                                            |                                  |
|      | the west die edge is about 131 um and 150 um.  |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U7   | The outline formula of plan 17.3 showed 107    | wording   | The formula shows the 105.8 um2 of taps    | text                             |
|      | um2 of taps, which gives 13,916 um2, not the   |           | that the floorplan script sizes with. 17.6 |                                  |
|      | 13,914 um2 stated. By the stated rule (56%     |           | gives the script's own formula, which      |                                  |
|      | over the die height less the channels) the     |           | yields 9.4 um, and 11.1 says that the die  |                                  |
|      | spine of 17.6 is 9.3 um, not 9.4 um, and the   |           | width is snapped up to whole sites. 5.5    |                                  |
|      | parts of the SRAM column in 11.1 sum to 18.08  |           | has a twelve-user row (20 bits, -368,268   |                                  |
|      | um, not 18.09 um. Sections 5.5 and 7.5 gave    |           | to 365,964), and 7.5 gives the twelve-user |                                  |
|      | the sum and the loader margins at eight users  |           | margins (lead 30, spacing 34, restage      |                                  |
|      | only.                                          |           | ending 31 clocks before the segment's own  |                                  |
|      |                                                |           | strobe).                                   |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| U8   | The note at the end of interface 8.3 (with     | wording   | The figure is dropped, since no run record | text                             |
|      | twelve users, some users missed a strobe when  |           | holds it. The comments of the settings and |                                  |
|      | the last beat came fewer than about 13 core    |           | sign-off files are corrected in those      |                                  |
|      | clocks before it) named no run. A settings     |           | files.                                     |                                  |
|      | comment gave the growth of the eight-user      |           |                                            |                                  |
|      | cells as 1.04, and the derivative's 1.2 GHz    |           |                                            |                                  |
|      | configurations gave the eight-user ECO counts. |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| W1   | A cluster with a scan-less flip-flop, clock    | serious   | The cluster holds no flip-flop. A fix that | make measure and make            |
|      | and data tied, fails the scan rules at every   |           | needs a new register takes a base-layer    | measure-1200 (spares/scan,       |
|      | level (a non-scan master, no clock from a      |           | change.                                    | scan/flops), make scan-sim on    |
|      | port, on no chain), and a fix that used it     |           |                                            | every level and revision         |
|      | would add an unscanned register without reset. |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| W2   | Keeping the released databases byte-identical  | serious   | Release 1.2 is a new frozen base. The RTL  | synthesized netlists compared    |
|      | is impossible once the spare stage changes     |           | and the synthesized netlists are           | with release 1.1 (md5), frozen   |
|      | every level's placement, tree and routing, and |           | unchanged, release 1.1 rebuilds from its   | checks of the 1.2 GHz and metal  |
|      | measured against release 1.1 every cell would  |           | own commit, and the 1.2 GHz rounds and the | configurations                   |
|      | move, far over the 3% rule.                    |           | metal ECO start from the spared bases.     |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| W3   | The four-state testbench counts ID responses   | serious   | The metal patch holds the four-state       | make four-state-meco, measure-   |
|      | equal to 32'h464C_4D01, so on the metal        |           | testbench and the model's register values  | meco, scan-sim-meco and flat-    |
|      | revision it counts none and fails, and only    |           | with the RTL and the bench. The own checks | timing-meco                      |
|      | sign-off runs were planned there.              |           | run on each metal revision.                |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| W4   | On the twelve-user top the router reads the    | serious   | The metal ECO takes the clock nets' rule   | eco/meco1/meco.py                |
|      | clock nets' non-default rule afresh on a       |           | off before pin access on every top and     | (require_clean_route), routing   |
|      | routed database and holds 60 to 68 spacing     |           | stops unless the router's violation report | and drc of the four metal        |
|      | violations that it never clears, so an         |           | is empty. Its record gives the clock-pin   | configurations                   |
|      | incremental metal route would end with         |           | slew.                                      |                                  |
|      | violations.                                    |           |                                            |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
| W5   | The change was sized at about ten gates. The   | minor     | Corrected. At least six clusters (about 60 | make measure (spares/near),      |
|      | 8-bit decode of 0x03 with its access           |           | gates) sit within 20 um of the ring node's | meco1_changes.rpt of each metal  |
|      | qualifier, two cells per OR-ed bit and the     |           | response register, and each metal ECO      | revision                         |
|      | ID's two bits come to 20 to 30 two-input       |           | record lists the spares used with their    |                                  |
|      | gates.                                         |           | distance.                                  |                                  |
+------+------------------------------------------------+-----------+--------------------------------------------+----------------------------------+
