Design review
=============

The plan of the response checker was reviewed before design work by readers
who had no part in writing it. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. DR-1 to DR-11 came from that review. DR-12 to DR-15
came from a second reading of the plan once the interface was fixed. DR-16
is the fault that the measured partition sizes showed in the first
floorplan, and its fix changed the floorplan (*Floorplan*, section *Change
from the first floorplan*). FR-1 to FR-4 came from an independent review of
that change, by reviewers who had only the requirements and the plan. Every
fix is part of *Specification of the response checker*, *Interface of the
response checker* and *Port budgets* as they stand. The last column names
the testbench run, or the sign-off or floorplan check or layout run, that
covers the case. ER-1 to ER-8 came from the review of the header-name ECO's
plan (*Header-name ECO*), by a reviewer who had only the requirements and
that plan; the runs that cover them are phases of ``captures``
(*Verification of the response checker*, *Header names and exact case*).
MR-1 to MR-9 came from the review of the metal-only ECO's plan (*Metal-only
ECO*), by a reviewer who had the requirements, the interface and that plan.
The reviewer applied the plan's connections to the routed lane and timed it
with wiring estimated from placement, which read 17 ps to 28 ps below the
sign-off figures on the flag paths. MR-10 came from the top's sign-off run
of the changed lane. Both changes are now part of the lane's RTL, which is
laid out in one run, and the last column of the ER and MR rows names what
covers each case in that lane.
LF-1 to LF-3 are faults found in the delivered design after those changes,
by directed and random traffic at the block's ports and by the top's static
drop at the planned bump pitch, not in a review. RR-1 to RR-5 came from a
review of the lane's repair by a reviewer who had only the requirements, the
specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Full rate, with every segment in every lane on a new connection. A
       four-beat ingress buffer shows a segment's connection only 8 to 12
       cycles before its first word is compared, but the context read, the
       12-cycle fetch and up to 3 cycles of round-robin take about 17. The
       block then runs at about 0.89 beat per cycle (194 Gb/s).
     - serious
     - The fetch starts when a segment's first beat is looked up, and the
       ingress buffer depth is derived from that lookahead and the room kept
       by the registered ready: 10 beats (specification, Ingress buffer
       depth).
     - ``workload`` run (2,048 connections, so nearly every segment is on a
       new connection), ``bench_ingress_gbps`` at least 217
   * - DR-2
     - Eight connections interleaved, so that lane 0 sees A, B, A, B. A's
       second segment can start its fetch only after A's first segment has
       ended, and its first window arrives 4 to 7 cycles late. The ingress
       falls to 150 to 175 Gb/s.
     - serious
     - The lane keeps the unused windows of a segment, tagged with its
       connection, and the next segment of that connection goes on from them
       and fetches onward from their end as soon as its first beat is seen.
       DR-12 widens this to several connections.
     - ``alternate`` run, two connections per lane, at least 217 Gb/s at
       ingress
   * - DR-3
     - Four capture slots, five connections in one lane, and every segment
       ends inside a captured field. If a slot stays taken until its field
       closes, the fifth connection gets "capture overflow" for a correct
       response. Holding ``ev_ready`` low does the same.
     - serious
     - A field still open at the end of its segment leaves as partial
       capture words and its offset stays in the context. A slot is freed
       when its field enters the event queue. A full event queue stalls the
       lane. Capture overflow is given only when one segment holds more
       fields than there are slots.
     - ``captures`` run (fields split across segments on six connections a
       lane, and segments with more fields than slots), ``backpressure`` run
       (``ev_ready`` low for 400 cycles, no verdict changed)
   * - DR-4
     - Three connections in rotation with 16-byte segments. A gearbox that
       passes only the words holding bytes starts a segment every 2 cycles,
       and a context read then finds three updates unresolved.
     - moderate
     - The gearbox spends four cycles on every beat, so segments start at
       least four cycles apart. Every live context is kept in a connection
       slot (DR-12), a connection has at most one slot, and the SRAM is read
       only when no slot holds the connection and no write of it is queued,
       so no read can miss an update.
     - ``short`` run (16-byte segments on three connections a lane), and
       the lane's assertion that a context read is made only for a
       connection that no slot holds and that has no queued direct write
   * - DR-5
     - A step whose template starts at byte 20 of a line needs the flags of
       two lines for its first window, while the flags SRAM is read in
       every cycle at full rate.
     - moderate
     - Every template starts at byte 0 of a line, and a step names its
       template by line number only. One flags read per window is then
       enough.
     - structural (the step record and ``START_STEP`` hold a line number),
       and the ``workload`` run with templates over several lines
   * - DR-6
     - Response R1 ends while ``tx_ready`` is low. The first segment of R2
       reads the context with the next step still pending. The step arrives
       during the segment and is written as a whole word, and the segment's
       write-back then overwrites it, so the connection never advances.
     - serious
     - A next step is compared with the lane's live contexts. When its
       connection has a segment in the pipeline, the step is held and
       applied after that segment's write-back, which therefore cannot
       overwrite it. It is written to the SRAM alone only when no live
       context matches. DR-13 extends the compare.
     - ``backpressure`` run (``tx_ready`` low across a response boundary
       on one connection, checking that the dialog goes on)
   * - DR-7
     - ``rst_n`` pulses alone while an AXI write is on the core side, and
       ``s_axi_bvalid`` never rises. The top also leaves reset before the
       lanes, so ``seg_ready`` is high while beats are dropped.
     - serious
     - A core-in-reset flag holds ``seg_ready`` low and refuses core-side
       accesses until every partition has left reset. An access caught on
       the core side by the reset completes with SLVERR.
     - ``core_reset``, ``axi_reset`` and ``both_resets`` runs (each reset
       in mid-traffic and in each cycle of an AXI-to-core transfer, and an
       access in the first cycle after each reset), ``axi`` run
   * - DR-8
     - The host loads a template line during full-rate traffic. Fetch uses
       every data and flags SRAM cycle, so the write either never happens
       or takes windows away from a lane.
     - moderate
     - Staging registers make each line and flags write one SRAM cycle. A
       pending write takes a free fetch slot, or a busy one at most once
       every 512 cycles, and its response follows within 520 cycles.
     - ``loading`` run (lines and steps in use rewritten during traffic,
       at least 217 Gb/s at ingress, every write answered within 520
       cycles), and the engine's assertion that a pending write is made once
       the load timer has run out
   * - DR-9
     - At the slow corner ``seg_side`` arrives 530 ps into the cycle and
       ``seg_ready`` must leave 530 ps before its end. A ready decoded from
       the offered beat has 81 ps for about 105 to 130 ps of buffers and
       multiplexer.
     - serious
     - ``seg_ready`` is a register, set for the next cycle from the ingress
       register, the lanes' registered readies and the offered beat's lane.
       No top input reaches a top output through logic.
     - top-level setup slack in ``func`` at SS with extracted parasitics,
       and flat timing across both levels
   * - DR-10
     - The engine reaches the west die edge, so no top wire or row can
       reach the ``tx_`` ports and every one fails the port-buffer check.
     - serious
     - A strip of top rows between the engine and the west edge holds the
       ``tx_`` buffers. Every top port lies on the edge of a top region.
       Since DR-16 the west region holds them.
     - the top's electrical check, and the floorplan check of pin sides
   * - DR-11
     - The locked cell ceilings are twice each level's estimate, so the size
       check passes a design far above the plan.
     - moderate
     - Not taken. The ceilings are twice the estimates on purpose, because
       synthesis settings alone move the count by half and a locked limit
       cannot be corrected later. Growth beyond the plan is caught by the
       fixed outline and the utilization targets.
     - floorplan check of utilization, and the measured cell counts reported
       against the estimates
   * - DR-12
     - Three connections take turns in one lane (A, B, C, A), with 64-byte
       segments every 8 cycles and variable-length fields. A's second
       segment must start from A's template position after its first
       segment, which the capture fields make known only at the first
       segment's end. With only the last segment's windows kept, A's are
       gone, and the lane must either wait for the position, which costs
       rate (about 187 Gb/s), or fetch from a stale one, which gives wrong
       verdicts.
     - serious
     - The lane keeps a table of live connection slots (8 as built). Each
       slot holds the newest copy of its connection's context and its unused
       windows, and stays live across several segments of other
       connections. A fetch that does not continue a slot's windows starts
       only from an up-to-date context.
     - ``alternate`` run, three connections per lane in turn with capture
       fields, at least 217 Gb/s at ingress and every verdict checked by the
       scoreboard
   * - DR-13
     - A next step arrives just after the context read of a segment of the
       same connection, while that read is still in flight. The step is
       matched with neither the segment in the pipeline nor the pending
       write-back, is written alone, and the segment's write-back then
       overwrites it. Three live copies of one context can exist, not two.
     - serious
     - A next step is compared with every live context between its SRAM
       read and its completed write, slots whose read is in flight included,
       and in held cycles too. A matching slot holds the step until its read
       data arrives or its last segment in the pipeline has written back.
     - ``backpressure`` run (a next step released 2 cycles before to 10
       cycles after segments of its own connection, with and without three
       other connections of the lane between them), ``alternate`` and
       ``short`` runs
   * - DR-14
     - After a core reset the contexts hold whatever the SRAMs contain, and
       nothing puts a connection into its first step. Segments are checked
       against random steps, and no dialog can start.
     - serious
     - After a core reset each lane clears its 512 contexts to IDLE before
       ``seg_ready`` rises. Its ``clear_done`` holds the core-in-reset flag
       until the clear has ended. A ``START_CONN`` command enters a
       connection's first step with its transmit request.
     - ``core_reset`` and ``both_resets`` runs (accesses refused during
       the clear, segments on the connections used before the reset treated
       as unexpected data after it, first access after it), and every run,
       since every dialog begins with ``START_CONN``
   * - DR-15
     - Two lanes each make a four-word capture event in the same cycles, and
       the merge interleaves their words. Words that carry only field bytes
       can then no longer be put back together.
     - serious
     - Every event word is self-contained. It carries its type, connection
       and step, and a capture word also its field number, part and byte
       count, so the merge may serve one word at a time round-robin.
     - ``event_merge`` run (16-byte fields in two lanes 0 to 7 cycles
       apart in either order, and four lanes released together after
       ``ev_ready`` low)
   * - DR-16
     - The first synthesis puts the lane at 1.7 times its plan and the engine
       at half. At the starting utilizations the lane becomes 142.992 x
       142.56 um, and the quarter under lanes 0 and 1 grows to 142.992 x
       295.92 um. The engine, given that whole quarter as in the first
       floorplan, starts at 25% (``script_engine-place-1``: 24.9%) against
       the 52% that the specification requires.
     - serious
     - The engine is sized at 52% (81.648 x 244.08 um) and stands at the
       inner corner of the quarter, against the lower spine and 2.16 um
       under lane 0. The rest of the quarter is the west region, a top
       region that carries the ``tx_`` port buffers to the west die edge and
       is otherwise empty rows.
     - floorplan checks of utilization, channels and pin sides, run
       ``top-place-1``
   * - FR-1
     - Lane 1's scan pins are about 454 um from their top ports on the south
       edge. In the functional mode the outside of the lane needs
       454 x 0.84 = 381 ps of wire, 35 ps of port buffer and the top's
       588 ps, 1,004 ps against the budget of 800 ps. Run
       ``top-standin-place-7`` missed by 54.5 ps at ``scan_out[6]``.
     - moderate
     - The partitions' scan ports get 941 ps outside in the functional mode.
       The 200 ps left inside hold the lane's scan clock-to-output of
       169 ps, and the top keeps 1,141 - 200 - 588 = 353 ps against the
       294 ps that lane 1 needs with its wire as the layout repairs it.
     - the top's setup slack in ``func`` at SS (``top-place-1``, +50.2 ps),
       the partitions' placement runs
   * - FR-2
     - *Port budgets* was derived from the old outlines (lanes of 148 x
       145 um, engine of 142 x 298 um, corner at 178, 300 um, at most 330 um
       from a lane to the engine). Lane 1's ``step_done`` (y = 480.1 um) is
       about 395 um from the engine's ``step_done[1]`` (y = 85.0 um), 332 ps.
       The lane's side holds (341 + 332 = 673 ps of 800), but the top's
       margin falls from 182 ps to 1,141 - 341 - 332 - 341 = 127 ps. The
       ``tx_*`` row names a transmit register in the top that does not exist.
       *Floorplan* says that the budgets assume 250 um and *Port budgets*
       330 um, while lane 1's ingress pins are 324 um from the corner.
     - minor
     - The distances are derived again from the outlines and the pin
       scripts (395 um from a lane to the engine, about 490 um for
       configuration and reset). The ``tx_*`` rows take 61 um across the west
       region, a port buffer and the specification's 470 ps, 556 ps against
       800. The top's margin is given as 127 ps, and the scan ports have
       rows of their own with the derivation of FR-1.
     - the top's setup slack in ``func`` at SS (``top-place-1``), flat
       timing across both levels
   * - FR-3
     - *Specification of the response checker* still describes the first
       floorplan: the engine fills the southwest quarter with a strip of top
       rows to the west die edge, it starts at 24% instead of 52%, and the
       cores need 20,748 and 19,104 um2 against 19,768 and 19,268 um2 in
       *Floorplan*. *Top level* and the specification's I/O table put the
       transmit buffers in a west strip.
     - minor
     - Both documents describe the engine at the inner corner and the west
       region, and take the core areas from *Floorplan*.
     - floorplan check of the engine's place, the regions and the pin sides
       (``top-place-1``)
   * - FR-4
     - The west region is 61.344 x 295.92 + 81.648 x 49.68 = 22,209 um2
       (14.4% of the L), not the 22,386 um2 that *Floorplan* quotes, which
       include the 2.16 um channel above the engine.
     - minor
     - *Floorplan* quotes 22,209 um2 and gives the cell density over it.
     - the west region's cell area in ``top-place-1`` (103 um2, 0.47%)
   * - ER-1
     - The plan gave no routed slack for the comparator's paths. The only
       routed figure was the lane's worst path, +7.8 ps, so one more gate
       level (31.5 to 47 ps with 5% OCV) could miss setup with every unchanged
       cell locked.
     - major
     - The ECO's layout stage reports setup at SS and hold at FF on the
       changed registers after routing, and repairs them on the routed
       database before the sign-off run. The lane laid out from its RTL is
       timed and repaired whole.
     - sign-off timing of ``check_lane``
   * - ER-2
     - New cells have no starting place, so legalization would pull them to
       the lane's origin and give all 36 byte equalities long wires.
     - major
     - Each new cell starts at the centroid of the pins it connects to, and
       the distance each one moved is reported. The lane laid out from its
       RTL places the fold with every other cell.
     - the lane's placement and sign-off timing of ``check_lane``
   * - ER-3
     - The pairs of the interface's table all have bits 7:6 at 01, so a
       letter test that ignored bit 6 would pass every listed run, while
       0x2D and 0x0D, or 0x3A and 0x1A, differ only in bit 5.
     - major
     - Bytes below 0x40 and above 0x7F that differ only in bit 5 are tested
       in flagged lines, both ways round.
     - ``captures``, its symbols phase (0x01/0x21, 0x1A/0x3A, 0x00/0x20,
       0xC1/0xE1 and more)
   * - ER-4
     - The line flag taken from the context was tested in one order only,
       and a capture field open at a segment's end in a flagged line was
       untested.
     - major
     - Three-line templates in both orders with windows restarted from the
       context, and a field split by a segment end.
     - ``captures``, its boundary and capture phases
   * - ER-5
     - The plan's source took each byte's line from ``pos[4:0] + k``, a
       second split beside the mask's, correct only while the position and
       the window's start agree.
     - minor
     - The header flag of each byte uses the mask's own split
       (``crossing_after``, ``head_after``).
     - ``captures``, its boundary phase
   * - ER-6
     - Two of the planned runs give the same outcome on the frozen RTL, so
       "fails on the frozen design" cannot hold for them.
     - minor
     - Those runs are tied to the faults that they must catch: a letter test
       ignoring bit 6 or 7, a widened letter range, a fold without the flag.
     - ``captures``, its symbols, masked and unflagged phases, and the
       mutant runs of ``check_lane``'s sign-off
   * - ER-7
     - The size of the change was to be read from two full syntheses, which
       differ in many cells that the edit does not touch.
     - minor
     - The ECO's size is counted on the database by its layout stage: cells
       added, removed, resized and moved, and nets rerouted.
     - the ``frozen`` check of ``check_lane_eco`` at commit f5c9e9a; a lane
       laid out in one run has no ECO size
   * - ER-8
     - The ECO's utilization target named the project's bound, which the
       frozen lane then missed at 62.3%.
     - minor
     - The frozen lane now ends at 58.6% (``scan-hold-1``); the ECO's target
       is the same bound.
     - the project's utilization check on the lane
   * - MR-1
     - The plan's register sent its output and its inverter 80 um to group 1
       and 36 um to group 0. With 15.6 fF and 250 ps of slew on the
       flip-flop's output, the path from ``EXACT_CASE`` through the fold
       missed setup by 155.5 ps (estimated).
     - major
     - ``EXACT_CASE`` and its inverter sit in group 2 beside the flag gates,
       and group 1 takes its value through a buffer. The path keeps
       +67.1 ps (``metal-eco-2``).
     - sign-off timing of ``check_lane``
   * - MR-2
     - An OR2 after each flag buffer drives the buffer's loads and costs 53 ps
       to 64 ps, and the next flag's path fell to -30.1 ps (estimated).
     - major
     - The gates stand between the flag registers and their buffers, in group
       2 beside the registers, and drive one input each. The next flag's
       path keeps +16.1 ps (``metal-eco-2``).
     - sign-off timing of ``check_lane``
   * - MR-3
     - The offset-7 decode taps the OR3 and AND4 of ``known``, which lie on
       the read path of ``cfg_rsp_rdata[0]``. With the long wire and the AO21
       detour that path went from +346.8 ps to -28.9 ps (estimated).
     - major
     - The AO21's output is buffered for the wire back, and the path keeps
       +35.2 ps after routing (``metal-eco-2``). A decode registered at the
       port, which loads no net of the read path, missed the port budget by
       72.1 ps (``metal-eco-trial-port-decode``), so the taps stay.
     - sign-off timing of ``check_lane``
   * - MR-4
     - The reset register's output, with seven loads, reached 336 ps of slew
       with the wire to group 1 (estimated), against the 320 ps limit.
     - major
     - After routing the lane's worst slew is 292 ps, at that tap. The true
       reset from the frozen inverter ``net1649``, inverted again in group
       1, moved the worst to 288 ps on another tap, and was not kept.
     - sign-off slew check of ``check_lane``
   * - MR-5
     - The plan said that two capture cycles could load the bit. The
       write-data register is outside the chains too, so setting the bit to
       1 takes three.
     - minor
     - *Metal-only ECO*, section *Scan*, states the depths. Since MR-10 the
       write-data register is gone, and either value takes two. No pattern
       generation was run. In the lane laid out from its RTL,
       ``EXACT_CASE`` is a scan flip-flop like every other register.
     - the lane's scan insertion, which swaps in a scan flip-flop for every
       flip-flop
   * - MR-6
     - ``cfg_req_wdata[0]`` has no port buffer, so the pin carries the 92 um
       wire, about 16 fF against 1 fF, and the top's drivers were timed with
       the old view.
     - minor
     - The pin's load is stated, and the top's and the flat timing use the
       changed lane's views.
     - sign-off of ``response_checker`` on the lane's views, and flat timing
   * - MR-7
     - The interface left open the outcome for a segment sent before the
       AXI write response whose compare starts after the change.
     - minor
     - The section and *Requests that meet* state it: either value, or split
       at the cycle of the change.
     - ``captures``, its exact-case write during a segment
   * - MR-8
     - The goal of 50 rerouted nets rested on the neighbour rate of short
       nets.
     - minor
     - The layout stage holds every other net's wires, so the goal is the
       nets whose pins change: 40, and 39 since MR-10.
     - sign-off ``frozen`` figures of ``check_lane_metal_eco`` at commit
       f5c9e9a; a lane laid out in one run has no rerouted-net goal
   * - MR-9
     - The plan called the spare flip-flops LVT and said a reset of three
       cycles clears the bit; the sign-off configuration's entry for unread
       write data named the whole bus.
     - minor
     - The text is corrected, and the entry names bits 31:1.
     - sign-off ``design`` and netlist items of ``check_lane``, whose entry
       names bits 31:1
   * - MR-10
     - Found at the top's sign-off (``metal-eco-signoff-1``), not in the
       review: the write-data register 92 um from the pin asks 150.5 ps of
       setup at ``cfg_req_wdata[0]``, and the top's frozen route to lane 1,
       never timed before, missed it by 36.1 ps. No spare group lies nearer
       the pin, and without the buffer the flip-flop's setup grows with the
       pin's 222 ps slew.
     - major
     - The register is gone: bit 0 goes from the pin through an inverter to
       the mux of ``EXACT_CASE`` in the cycle after the request. The top
       holds ``cfg_req_wdata`` from a request to its response. With the
       lane laid out from its RTL, the top times the pins in one cycle.
     - the formal proof that the bus holds the write data in the cycle
       after each lane request (``make wdata-hold-proof``), and sign-off
       timing of ``response_checker``
   * - LF-1
     - A segment that goes on from its slot's kept window with 1 to 7 bytes
       of it left, after the slot was reused in mid-line and a pause: the
       window's first line took the flags of the line that holds the
       position, whose end mark stopped the wait for the next window, so
       bytes of the first word were compared with a stale window (wrong
       verdict, missed delimiter).
     - major
     - The first line of a kept window takes the context flags only while
       the position lies in it, and no attributes once it lies in the
       second line (*Check lane*, *Template streams*).
     - bench ``short``, kept-window cases in every lane with the
       header-name flag clear and set
   * - LF-2
     - Beats that break the segment rules (an end without a start, two
       starts, a start never ended, a count of 33 to 63) took the slot of
       the lane's previous beat, merged with the next segments or left
       extra queued bytes, which changed other connections' words and once
       stopped the lane.
     - major
     - The ingress decides each beat's start against the beat before it,
       closes a segment left open with an empty last word in its slot, and
       takes a count above 32 as 32 (*Check lane*, *Ingress buffer and
       gearbox*); the assertion ``continue_in_own_slot`` holds a continuing
       beat to its own slot.
     - bench ``errors``, malformed beats of idle connections and of
       connections with a running dialog among other connections' traffic
       in every lane
   * - LF-3
     - The top's static drop read 1.66% on VDD at the planned 43.2 um
       bump pitch, against its share of 1.5%.
     - major
     - The top's power grid is changed at the planned pitch (*Floorplan*,
       *Power grid*).
     - sign-off ``ir`` of ``response_checker`` and ``make ir-sum``
   * - RR-1
     - A lane whose beats alternate a start without end and a segment of
       another connection spends 9 cycles a 8 on the closing words, so
       ``seg_ready`` falls and the other lanes slow down.
     - minor
     - Not changed in the RTL: the cost falls only on traffic that breaks
       the rules. The interface limits the full-rate promise to traffic
       that keeps them and states the cycle a segment left open costs.
     - listed under open items
   * - RR-2
     - The lane's counters and the connection's event words under
       malformed beats were defined only in the lane chapter.
     - minor
     - The interface states how the lane takes each beat, and that the
       connection's own event words are undefined.
     - bench ``errors``, which checks that the beat counters count every
       beat
   * - RR-3
     - A beat of another connection between the two beats of a segment
       ends that segment, so the interrupted connection, not the beat in
       between, gets undefined verdicts.
     - minor
     - The interface states it.
     - none beyond the interface
   * - RR-4
     - The repaired text on kept windows read as if a window from byte 0
       took the context flags for all its bytes.
     - minor
     - The text states that a window from byte 0 takes the flags that came
       with it; the design did so already.
     - every bench run, whose templates start at byte 0
   * - RR-5
     - A template line rewritten while a connection's segment ended in it:
       the connection's next segment compares the new bytes under the
       flags kept in its context from the old version.
     - minor
     - Not changed: a second flags read for each window does not fit the
       window rate. The interface states it.
     - listed under open items
