Verification of the response checker
=====================================

The response checker is verified by one self-checking testbench at the top
level, ``response_checker_tb``, with the design instantiated once as ``dut``.
The testbench drives only the top ports and reads only the top ports and the
registers. It is written from *Interface of the response checker* and is
independent of the RTL. A reference model predicts every event word, every
transmit request and every counter, and a scoreboard compares them with what
the design produces. The two partitions, ``check_lane`` and
``script_engine``, have no bench of their own and are tested where they stand
(``dut.u_lane_0`` to ``dut.u_lane_3`` and ``dut.u_script_engine``).

The bench has twelve runs, selected by the ``+test=`` plusarg. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL`` and a count of errors. A watchdog ends a
run after 400,000 cycles, and every wait for a response, a drain or a clear
has its own bound, so a hang fails. The clock period comes from
``+period_ns=``.

Testbench
---------

.. list-table:: Parts of the testbench
   :header-rows: 1

   * - Part
     - Function
   * - Clock and resets
     - ``clk`` from ``+period_ns=``, ``rst_n`` and ``axi_rst_n`` asserted
       between clock edges at any chosen cycle
   * - Ingress driver
     - offers beats on ``seg_`` in lane rotation, one beat a cycle when it
       has one, holding each beat until it is taken, and sends the two beats
       of a segment with no beat of the same lane between them. Connections
       formed into a group enter their lane together once every member has
       a response waiting, and send one segment each in turn. A single
       beat may be timed so that it is taken in a chosen phase of
       ``axi_clk``
   * - Responder
     - builds each response from the template of the step named in the
       connection's transmit request, once that request has been seen on
       ``tx_``, and splits it into segments
   * - AXI master
     - issues one access at a time, aligned to ``axi_clk`` by
       ``axi_clk_phase``, with chosen lags on each channel. Address, data
       and strobe lines carry other values while their valid is low
   * - Monitors
     - check every cycle that no control output is unknown once the
       resets have acted, that ``axi_clk_phase`` alternates, and that an AXI
       response once offered is held until taken. Segment statistics count
       the segments of a lane that switch connection, and those that return
       to a connection after one other (A, B, A) or two others (A, B, C, A)
   * - Reference model
     - SystemVerilog package ``checker_model_pkg`` (``model/``), called by
       the monitors for each beat, event word and transmit request
   * - Scoreboard
     - per lane, the expected event words in order; per connection, the
       expected transmit requests in order; over all connections, the
       request sequence number of every transfer on ``tx_``; at the end of
       a run, every counter register. A ``TPL_WRITE`` made while no window is waiting is
       answered within 24 ``clk`` cycles, since *Script engine* writes it in
       the next free fetch slot. A connection that sends beats against the
       segment rules gets undefined verdicts, so its own event words and
       transmit requests are not compared, and its beats are not given to
       the model. Its requests still take their sequence numbers, and
       ``BEATS`` and ``INGRESS_BEATS`` still count its beats

The design's assertions are held off from time 0 until the first resets of a
run have been applied and released. From a random start state nothing tells
the state before that reset from a real one, so an assertion would fail on
state that no input made. The assertions stay on from then, through every
later reset of the run.

The bench keeps to the ordering rule of the interface: a response is sent
only after its connection's transmit request has transferred, so every
segment is checked against a known step. Only the runs that test the race
of a next step with a segment break this rule, and they do it on purpose
(see below).

Stimulus from templates
~~~~~~~~~~~~~~~~~~~~~~~

Each run writes only the template lines and steps that it needs. A template
is made of printable bytes from byte 0 of a line, with punctuation as
delimiters under capture marks and some bytes masked out. The responder
answers a template byte by byte: compared bytes are copied, masked bytes are
random, and a capture mark gets a field of lower-case letters followed by its
delimiter. The run's policy sets the field lengths, the segment size, and how
often a response carries a wrong byte, a field over 16 bytes, an empty field
or bytes after its end. Where the rate matters, the last field is sized so
that the response fills whole beats.

At full rate the event output carries one word a cycle, so the block keeps
one beat a cycle only while the lanes make at most one event word per beat.
The full-rate runs keep to that. The ``workload`` run makes one capture word
and one verdict per 64-byte segment, which is the case that the
specification names.

Reference model
---------------

The model holds the template memory, the step memory and the dialog of every
connection, with its state, step, template position, response length, first
error and open field. A segment is run through a copy of its connection's
dialog, byte by byte, as the interface describes the comparison. The model
gives the event words in the order the lane makes them: closed fields in
byte order, the verdict, and at the segment's end the open field's partial
words and the unexpected-data word. A verdict looks up the step record and
queues the transmit request of the next step, or ends the dialog.

A transmit request carries the start flag of the way its step was entered:
1 for a start command and 0 for step advance. The model keeps the request
sequence number apart from the rest of the word, because only the order in
which requests of different lanes transfer decides it. It counts every
transfer on ``tx_`` from the core reset on, modulo 128, compares the count
with bits 34:28 of the transfer, and then matches the rest of the word
against its connection's expected requests.

A transmit request that transfers moves its connection into the new step. A
segment of a connection that is waiting for a transmit request may be checked
against either step. The model then runs the segment both ways and keeps both
results, and the first event word of that connection from the lane decides
which one the design took. Such a segment must be a single beat that makes an
event word in either step.

.. list-table:: Points where the interface leaves room
   :header-rows: 1

   * - Point
     - What the model does
   * - empty field
     - takes no capture slot and makes no word, but counts in the field
       number (as the lane describes it)
   * - field open at a segment's end
     - only whole groups of four bytes leave as partial-capture words, and
       the one to three bytes left over start the next piece (as the lane
       describes it)
   * - step field of a word for an IDLE or DONE connection
     - not compared
   * - bytes above the valid count of a capture word
     - not compared
   * - read data of SLVERR for an unused offset
     - not compared; the response code is
   * - rewriting a line or step in use
     - rewritten with the same contents only, so either order gives the same
       result
   * - a write to ``COMPARE_CONTROL`` while a segment is compared
     - runs the segment once for each byte at which the new value could take
       over, and accepts any of those outcomes

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 12 32

   * - Run
     - What it does
     - Answers
     - Passes when
   * - ``workload``
     - Starts all 2,048 connections, then runs a three-step dialog on each
       at full rate, with lanes in rotation and a connection switch on most
       segments. Responses are 64 and 96 bytes with capture fields, and 2%
       carry a wrong byte. Four of the seven template lines are header
       names, and a quarter of their letters are sent in the other case.
     - DR-1, DR-5
     - every word and register matches; at least 217.0 Gb/s over the
       window; lanes' largest window latency at most 12 and context loop at
       most 6
   * - ``alternate``
     - Responses of about 250 bytes with six variable fields, in 64-byte
       segments, 14 for each connection. First three pairs per lane, each
       pair sending A, B, A, B while the other pairs wait for their
       transmit requests. Then two groups of three per lane sending A, B, C,
       A, B, C. Then the slot order, eight times: eight connections of
       lane 0 take its eight slots with 4-byte segments, seven of them are
       used again, a ninth connection arrives, and the one left out
       returns last. Every segment is sent alone and lies inside the window
       that its connection holds.
     - DR-2, DR-12, DR-13
     - every word matches. In each 600-cycle window a beat is offered in at
       least 95% of the cycles, at least 0.9968 of offered beats are taken
       (217.0 of 217.7 Gb/s), and at least two thirds of the segments return
       to a connection after one other (pairs) or two others (groups). Over
       the run more than 80% of the segments switch connection. In the slot
       order part ``WINDOWS`` counts exactly one window for the ninth
       connection and one more when the connection left out returns, so
       the ninth took the least recently used slot
   * - ``short``
     - Three connections per lane in rotation with 16-byte segments. Then
       16 connections per lane, three responses each, in segments of 1 to
       64 bytes drawn at random, so that every segment finds its slot
       reused and goes on from the context at the byte of a line where the
       last one stopped. The 128-byte template has capture marks at bytes
       29 and 31 of even lines and 28 and 30 of odd lines, and a masked
       byte at 26 or 27, so flags of the wrong line change the result.
       Then responses of 160 bytes without fields, cut so that every
       segment stops 25 to 31 bytes into a window, each segment sent once
       the lane is idle. Then kept windows: a 64-byte response over two
       lines sends its first 8 or 21 bytes, 24 idle connections of the lane
       take its slot, its next segment starts a window there and leaves 1
       to 7 bytes of it, and the rest follows after 30 to 80 idle cycles.
       The first case is connection 403 in lane 3 with one byte left and 40
       cycles, the second adds a capture mark on the byte after the window
       with a one-byte field before it, and 56 more cover every lane, both
       restart bytes, every number of bytes left and the header-name flag
       clear and set. Last, twelve connections per lane answer a 90-byte
       template in segments of 1 to 64 bytes while the ingress stops for 20
       to 50 cycles every 4 to 40 cycles.
     - DR-4, DR-13
     - every word matches; at least 0.9968 of offered beats taken; every
       restarted response ends in pass or capture overflow
   * - ``captures``
     - Six connections per lane with 16-byte segments ending inside fields;
       five and six fields within one 64-byte segment; the same fields over
       two segments; fields of 17 to 26 bytes in one segment and over two;
       empty fields; the fields at template bytes 30 and 31 with lengths 0
       to 6 and 0 to 4, one open across received byte 32 and either one
       empty, in one segment and split at byte 32; end marks at bytes 1 to
       40 of templates on lines 100 to 148 and steps 302 to 341, each
       reached after a field of 0 to 7 bytes; capture marks at bytes 1 to
       31 of a line and 0 to 6 of the next, on lines 152 to 213 and steps
       351 to 381, each reached after a field of 0 to 7 bytes at byte 0.
       Then the header-name and exact-case phases of the section *Header
       names and exact case*.
     - DR-3, ER-3 to ER-6, MR-7
     - every word matches; no overflow on split fields; at least one
       overflow, one field too long and one partial-capture word; no
       mismatch verdict before the header-name phases
   * - ``backpressure``
     - Capture traffic with ``ev_ready`` low for 400 cycles, then random;
       random ``tx_ready``. Then a next step held by ``tx_ready`` and released
       from 2 cycles before to 10 cycles after a segment of its connection,
       alone and behind two other connections of the lane. Then the same
       race for 16 connections of lane 2, each of whose slots is taken by
       nine idle connections while its step is held, with the step released
       2 or 3 cycles after the next segment, so that it reaches the lane as
       that segment's context is read into a new slot, once in each of the
       eight slots for each delay. Last, twice, five connections of lane 3
       answer while ``tx_ready`` is low, nine idle connections take their
       slots, and their steps, which alternately end the dialog and go on,
       are written to the context memory back to back.
     - DR-3, DR-6, DR-13
     - every word matches; ``seg_ready`` falls while ``ev_ready`` is low;
       every verdict in the capture traffic is a pass; each raced connection
       reaches its next step; the ended dialogs answer with unexpected data
       and the others with a verdict
   * - ``errors``
     - Wrong bytes through both halves of each step record; segments on
       finished and never-started connections; bytes after a response's end
       in its segment; wrong first and last bytes, compared and masked; a
       start command on a connection in mid-response and on finished ones;
       one-byte segments. Then beats against the segment rules, each kind
       from a new idle connection in every lane: an end without a start
       (count 20), two starts and an end (32, 32 and 3), a start never
       ended, a start and end with a count of 33 to 63, neither start nor
       end, a first beat of fewer than 32 bytes, and a count of 0. They come
       before, after or between the segments of a response of "ab#cd" with 0
       to 20 bytes in its field, which is followed by a response of another
       connection of the lane and by the next "ab#cd" response, first right
       behind the malformed beats and then 30 cycles after them. Then ten
       connections per lane on two one-line templates with segments of 1 to
       64 bytes and pauses, with 14 groups of such beats per lane among
       their segments. Every case and both ends of the random part begin
       with start commands. Last, the same kinds from connections whose
       dialog is running (described below the table).
     - interface
     - every word of the connections that keep the rules matches; at least
       one mismatch and one finished dialog; every start command after
       malformed beats gets its transmit request within 200 cycles; the
       beat counters count every beat; after the running connections'
       beats, every lane and block counter and the sums of the counters
   * - ``axi``
     - Every register; partial strobes; unused offsets and addresses in no
       block; write-only registers read; channel order and held responses;
       a write and a read waiting together; after traffic, writes to unused
       offsets at each address bit of the core blocks; counters cleared by
       writes; one-byte segments of idle connections that take
       ``INGRESS_BEATS`` and ``EVENT_WORDS`` to 65,536, with the beats that
       carry into bit 15 and into bit 16 taken in opposite phases of
       ``axi_clk``; ``COMPARE_CONTROL`` in each lane (section *Header names
       and exact case*).
     - DR-7
     - every response code and read value as the interface gives; a read
       waiting with a write returns the written value; the counters read
       after each carry
   * - ``loading``
     - 128 connections at full rate, first for 3,000 cycles with 32 start
       commands among the verdicts, then while
       lines and steps in use are rewritten and eight new lines are written;
       then a ``STEP_WRITE`` while 16 verdicts that ``tx_ready`` held back
       are taken one a cycle, all reading the same step SRAM; then dialogs
       on the new lines. The latency registers are cleared before each of
       the three parts.
     - DR-8
     - every ``TPL_WRITE`` answered within 520 cycles of its address and
       data; at least 217.0 Gb/s during the loading; largest window latency
       at most 12 before and after the loading and at most 23 during it;
       the ``STEP_WRITE`` among the verdicts answered at most 2 cycles later
       than one made when idle, since the engine's step write waits at most
       one cycle
   * - ``core_reset``
     - ``rst_n`` alone for 8 cycles in mid-traffic; accesses during the
       clear; an access right after; then, while lane 0 takes its slots in
       order from that reset, 27 responses of one connection that end 25 to
       31 bytes into its only window with bytes after the end in the same
       word, each while nine of the twelve window entries are in use and a
       queued segment of another connection needs a new window; segments on
       the connections used before; ``rst_n`` in each cycle of a core-side
       write and read; ``COMPARE_CONTROL`` across core resets (section
       *Header names and exact case*).
     - DR-7, DR-14
     - ``seg_ready`` low from 4 cycles into the reset until the clear, for
       at least 260 cycles after release; refused accesses give SLVERR and
       read 0; every access completes; refusals come before completions
       along the sweep; in each of the 27 rounds ``WINDOWS`` counts one
       window when the connection of slot 0 returns, whose kept window the
       pool gave back; old connections give unexpected-data words; dialogs
       restart on the kept templates
   * - ``axi_reset``
     - ``axi_rst_n`` alone for 8 cycles in mid-traffic and in each cycle of
       a core-side read and write, with an access in the first cycle in which
       ``s_axi_arready`` is high after each.
     - DR-7
     - handshake outputs low in the reset; ``SCRATCH`` reads 0 after it;
       traffic, events and transmit requests go on and match
   * - ``both_resets``
     - Random start state, both resets for 8 cycles at time 0; both again in
       mid-traffic and in each cycle of a core-side write and read.
     - DR-7, DR-14
     - as ``core_reset`` and ``axi_reset``; no output is judged before the
       first reset has acted
   * - ``event_merge``
     - One response alone in each lane; 16-byte fields in lanes 0 and 1
       sent 0 to 7 cycles apart in either order; all four lanes held behind
       ``ev_ready`` and released together.
     - DR-15
     - ``MAX_WINDOW_LATENCY`` of the lone response is 7, the latency that
       *Outstanding windows* of the specification gives without contention;
       every word matches its lane's order; words of different lanes follow
       each other at least once

The last part of ``errors`` sends beats against the segment rules from
connections whose dialog is running. In every lane such a connection sends
each of eight groups once: a first beat never continued, an end without a
start, a beat with neither flag, a count of 33 to 63 with both flags, such a
count on a first beat followed by its end, two first beats and an end, a
first beat and a beat with both flags, and a first beat and its end with a
segment of another connection of the lane between them. The beats carry the
connection's own answers, and a group comes at the start of its step, inside
a response with its field open, or after a verdict while ``tx_ready`` holds
the next step. A connection of the next lane sends its beats between the
group's, and one of the same lane answers right behind the group or 30 cycles
after it. Both run a two-step dialog to its end. Then 48 running connections
send one group each among the segments of 32 connections that run the same
dialog with pauses, with the first beat of each group sent apart so that
other segments end it. Only the running connections' own words and transmit
requests are dropped, and each directed case must drain within 600 cycles.
At the end each lane's ``BEATS``, ``SEGMENTS``, ``EVENTS`` and ``VERDICTS`` must equal the
beats, the beats with the start flag, the event words and the verdict words
of that lane, the block counters must equal the totals seen at the ports and
the sums of the lanes' counters, and the running connections must have made
one transmit request for each verdict, since their steps never end. A copy of
the lane that counts ``SEGMENTS`` by its own segment rule fails this check in
every lane. A copy that takes a count above 32 as it stands passes, because
only the template stream of the connection that sent the count changes, and
that connection's words are undefined.

Header names and exact case
---------------------------

``workload`` and ``captures`` check the header-name rule (*Interface of the
response checker*, section *Case-insensitive header names*), and
``captures``, ``axi`` and ``core_reset`` check ``COMPARE_CONTROL`` (section
*Exact-case control*). Each phase checks the verdict words, the capture
words and the lane counters against the model. The responder makes a wrong
byte by flipping bit 5 of the expected byte, which is no mismatch in a
header-name line when the byte is a letter, so ``workload`` flips bit 0 of a
wrong byte in a flagged line to keep its share of mismatches.

.. list-table:: Header-name phases of ``captures``
   :header-rows: 1

   * - Phase
     - Checks
     - Responses (pass, mismatch, field too long)
   * - case
     - every letter at every byte of a flagged line, exact, in the other
       case and mixed, across line splits, with masked bytes
     - 360, 0, 0
   * - unflagged
     - one letter in the other case at every byte of a line without the flag
     - 13, 78, 0
   * - symbols
     - the non-letter pairs of the interface's table, pairs below 0x40 and
       with bit 7 set, both ways round
     - 6, 90, 0
   * - boundary
     - three-line templates flagged, unflagged, flagged and the reverse,
       with windows restarted from the context and a case change within 4
       bytes of a line boundary
     - 378, 336, 0
   * - masked
     - masked bytes in either case, as their bit-5 partner, with bit 7 set
     - 96, 2, 0
   * - capture
     - letter delimiters in the other case, captured bytes kept as
       received, a field split by a segment's end
     - 16, 1, 1

.. list-table:: Exact-case phases
   :header-rows: 1

   * - Run
     - Case
     - Expected
   * - ``captures``
     - a flagged line with letters in the other case, with the bit clear,
       set and clear again, in each lane on its own; a line without the flag
       under both values
     - pass, mismatch, pass; the line without the flag compares exactly
       under both
   * - ``captures``
     - a word across byte 32 that takes that byte from the next window, the
       byte alone in the other case, with the bit set and then clear
     - mismatch, then pass
   * - ``captures``
     - writes of 1 and 0 in turn to lane 1 while a segment of a two-line
       header name is compared, with the segment sent at a range of cycles
       before the write's request so that the change meets it between its
       bytes 0 and 63, and a segment sent after the write response
     - an outcome that section *Exact-case control* allows; the later
       segment under the new value
   * - ``axi``
     - read-back in each lane after writes of 0x0, 0x1, 0xFFFFFFFF and
       0xFFFFFFFE; partial strobes; the offsets that differ from 0x01C in
       one address bit above bit 4, and the other unused offsets; writes to
       the counters and to 0x01C
     - 0x0, 0x1, 0x1 and 0x0; SLVERR without effect; no counter cleared
       by a write to 0x01C
   * - ``core_reset``
     - a write from the first cycle in which the lane takes requests after
       the clear; a core reset in mid-traffic with the bit set; a core
       reset in each cycle of a write
     - OKAY and the value in force; the bit reads 0 after each reset, and
       flagged lines fold again

The phases were run on RTL without the feature that they test, in the
patched copies of the tree that the ECO flows built (*Header-name ECO*,
*Metal-only ECO*). On the lane without the fold, ``workload`` failed (2,006
errors, ingress down to 78.30 Gb/s, since failed verdicts end the dialogs)
and so did ``captures`` (1,458 errors: 308 responses of the case phase, 378
of the boundary phase and 12 of the capture phase differ). The unflagged,
symbols and masked phases pass there, as they must, and catch faults of the
fold instead: in a copy of the model, a fold without the flag, a letter test
that ignores bits 7:6, a letter range widened to ``@`` or short of ``Z``,
and a flag taken from the wrong line were each caught. On the lane with the
fold and without ``COMPARE_CONTROL``, ``captures``, ``axi`` and
``core_reset`` failed (908, 188 and 57 errors) and the other nine runs
passed. Eleven faults made by hand in the register and its gating (write
enable stuck or taken on reads, decode of 6 or 15, no reset, inverted data,
an error response at 0x01C, stale read data, and each line flag ignoring the
bit) were each caught, since the sign-off command's draw of mutants fell
outside the register.

Figures
-------

The ``workload`` run prints the three figures of the sign-off goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - ``ingress_gbps``
     - bytes taken on ``seg_`` in cycles 500 to 10,500 after the traffic
       starts, times 8, over the window's time
     - at least 217.0
   * - ``template_latency_cycles``
     - largest ``MAX_WINDOW_LATENCY`` of the four lanes at the end of the run
     - at most 12
   * - ``context_loop_cycles``
     - largest ``MAX_CONTEXT_LOOP`` of the four lanes at the end of the run
     - at most 6

The other runs check the two latency registers against the same bounds,
except for the loading part of ``loading``, which uses the bound with
template writes below. Only ``workload`` prints the figures.

Window latency with template writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit of 12 cycles holds without contention. The specification gives no
bound for ``MAX_WINDOW_LATENCY`` while template writes take fetch slots, so
the bench derives one from the fetch arbitration of *Script engine*. A
request reaches its lane 7 cycles after it is on ``tpl_req_valid`` when it
waits for nothing. A lane has at most four requests outstanding, so at most
three of its own are served first. The round-robin arbiter serves each other
lane at most once between two services of one lane, so at most 3 × 4 = 12
windows of other lanes are served first. A template write takes at most one
busy slot in 512 cycles, so at most one during the wait. The bound is

   7 + 3 + 12 + 1 = 23 cycles.

*Script engine* says that a template write delays the waiting windows by one
cycle. At full rate the four lanes need a window every cycle, so a lost slot
is never made up while the traffic lasts, and each write 512 cycles after the
last adds one more cycle until the lanes' four-request limit holds the queues.
The ``loading`` run shows this: the largest latency is 8 in the 3,000 cycles
before the loading and 15 while the twelve lines are written, with ingress
still at 217.5 Gb/s.

Checking the bench
------------------

A check must be seen to fail. A copy of the bench that changed the response
length of one expected verdict word was built outside the repository and run
as ``errors`` against the RTL. It failed with one mismatch on that word, where
the unchanged bench passes. The bench was also brought up against a
behavioural stand-in of the top ports built from the model, before the RTL
ran, and passed all twelve runs there in both simulators. The stand-in
checks only the bench's plumbing, not the model, and is not kept.

The checks added since were seen to fail in the same way, each in a copy
built outside the repository:

.. list-table:: Checks seen to fail
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - returns after one and two other connections in ``alternate``
     - the groups not formed, so the lane list serves the connections in
       the order in which their responses arrive
     - both checks fail, while the switch count still passes
   * - ingress kept full in ``alternate``
     - 3 responses a connection instead of 14
     - fails in both windows
   * - window latency while loading
     - a bound of 13 instead of 23
     - fails in all four lanes, at 14
   * - ``TPL_WRITE`` with no window waiting
     - a bound of 0 instead of 24
     - fails on every line that ``workload`` loads, at 12 cycles
   * - 12-cycle window latency
     - ``loading`` with the no-contention bound during the loading, as the
       bench had it before
     - fails in all four lanes, at 14
   * - design assertions after the first resets
     - an immediate assertion of the AXI clock unit inverted, and a
       concurrent assertion of the engine's fetch unit made to fail on every
       template write, run as ``both_resets`` from a random start and as
       ``axi`` and ``loading``
     - each run fails on the planted assertion after the resets, at 318 ns
       and 485 ns, in both simulators. The unchanged design passes the same
       runs
   * - timed beat in its ``axi_clk`` phase
     - the beat offered one cycle early, so that it is taken in the other
       phase
     - ``axi`` fails on both timed beats in the four-state simulator
   * - counters across bit 15 in ``axi``
     - the mutant check's design with bit 15 of the low half of
       ``INGRESS_BEATS`` inverted at its register output (mutant 22 of its
       top-level draw)
     - ``axi`` fails at the first carry: ``INGRESS_BEATS`` reads 98,304
       where 32,768 is expected
   * - request sequence number
     - a copy of the RTL with the engine's sequence counter held at its
       reset value
     - ``workload`` and ``errors`` fail from the second request on
       ("carries sequence number 0, expected 1")
   * - sequence number modulo 128
     - a copy of the RTL whose counter returns to 0 after 126
     - ``workload`` fails at the 128th request; ``errors``, with fewer than
       127 requests, passes
   * - start flag
     - a copy of the RTL that sends bit 35 as 0 for every request
     - ``workload`` and ``errors`` fail on the first request of every
       start command
   * - flags of the line written back by a segment that stops inside a
       line, in ``short``
     - a copy of the RTL with the start-byte test of the comparator's head
       part inverted (lane mutant 21)
     - ``short`` fails with 454 errors in the restarted responses, where
       it passed before the restart part was added
   * - kept windows in ``short``
     - the RTL of commit aa29422, whose comparator takes the first-part
       flags of a kept window from the context, which holds the flags of
       the line of the position
     - ``short`` fails at connection 403 with the verdict
       ``264c784010000000`` (mismatch) where ``264c780010000000`` (pass)
       is expected, and with the field a partial capture word of "#ijk".
       Every case without the field fails, and every case with it up to 6
       bytes left. The paused traffic alone fails too, with wrong verdicts
       of two connections, and in the four-state simulator with an unknown
       ``tx_valid``. With the first-part flags taken as empty while the
       position lies in the window's second line, the run passes
   * - malformed beats in ``errors``
     - the same RTL, whose lane gives a beat without the start flag the
       slot of the lane's previous beat, lets an unended segment run on
       into the next ones and adds counts above 32 to the bytes it fetches
       for
     - ``errors`` stops on the lane's assertion ``write_back_from_pipeline``
       at 4,333 ns. With assertions off, an unexpected-data word of
       connection 24 comes in place of connection 80's capture word. Taken
       one kind at a time, the directed cases fail on an end without a
       start and on neither start nor end, and the random part also on
       two starts, where the lane stops taking beats, and on starts never
       ended. Counts above 32, short first beats and counts of 0 gave no
       failure on that RTL. With the malformed beats left out the run
       passes

Running
-------

``tools/sim.mk`` builds the bench and runs every run of ``design.json`` in
each simulator, and runs ``both_resets`` and ``workload`` from random start
states. Logs go to ``build/sim/``. The sign-off command runs the same twelve
runs.

Results
-------

The sign-off command ran the bench, mutants and coverage of the RTL, bench
and model of commit fafe821 at every level in ``make-signoff-5``. The bench
passed, ``workload`` gave 217.69 Gb/s, a template latency of 9 cycles and a
context loop of 4 cycles, and the runs took 31.7 s of the lane's 40 s in
Verilator. The lane's coverage was 100% of lines and 99.77% of branches with
90% of mutants killed (80% in control logic), the engine's 100%, 100%, 96.7%
and 85%, and the top's 100%, 99.86%, 86.7% and 90%. The kept-window cases of
``short`` and the malformed beats of ``errors`` fail on the lane before its
repair (*Checking the bench*).

The tables and figures below are for the RTL of commit a671712 and the bench
of commit 8ee25b5, which had neither the header-name rule nor
``COMPARE_CONTROL``. The sign-off command's figures come from the runs
``bench-check_lane``, ``bench-script_engine`` and ``bench-response_checker``
(``--only lock,design,bench,mutants,coverage``, three jobs each), made on
that commit.

.. list-table:: Runs against the RTL
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
   * - ``workload``, ``alternate``, ``short``, ``captures``,
       ``backpressure``, ``errors``, ``axi``, ``loading``, ``core_reset``,
       ``axi_reset``, ``both_resets``, ``event_merge``
     - pass
     - pass
   * - ``both_resets`` and ``workload`` from random start states 11, 12
       and 13
     - not run
     - pass

``both_resets`` in Verilator starts from the random state of its plusargs.
The twelve runs take 19 s together in Verilator, of which ``workload`` takes
5.3 s and ``axi`` 5.4 s. The sign-off command's bench check passes at all
three levels, in 366 s for the lane, 379 s for the engine and 394 s for the
top.

.. list-table:: Figures of ``workload``
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - ``ingress_gbps``
     - 217.69
     - at least 217.0
   * - ``template_latency_cycles``
     - 9
     - at most 12
   * - ``context_loop_cycles``
     - 4
     - at most 6

In ``loading`` the largest window latency is 8 before the loading, 15 while
the lines are written and 7 after it, with 217.54 Gb/s during the loading and
every ``TPL_WRITE`` answered within 390 cycles. In ``alternate`` every
segment switches connection, all 600 cycles of each window offer a beat, and
every offered beat is taken. 1,008 segments return to a connection after one
other and 1,056 after two others, of 2,688. In ``short`` the 192 restarted
responses end in 63 passes and 129 capture overflows, because a segment of
up to 64 bytes can hold more than two of the template's eight fields.

Mutants
~~~~~~~

The mutant check of the sign-off command was run at each level in the runs
named under *Results*, with the whole bench, with which every run passes
with no mutant on. Every level meets both bars.

.. list-table:: Mutants, whole bench, CI run of commit 3974ba0
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Time
   * - ``response_checker``
     - 26 of 30; bar 26
     - 18 of 20; bar 14
     - 1,699 s
   * - ``check_lane``
     - 27 of 30 (1 more proved equivalent); bar 26
     - 20 of 20 (1 more proved equivalent); bar 14
     - 1,222 s
   * - ``script_engine``
     - 30 of 30 (1 more proved equivalent, 1 set aside by the command's rule
       and redrawn); bar 26
     - 18 of 20 (1 more proved equivalent); bar 14
     - 1,101 s

The three levels ran side by side in that CI run, so the times are longer
than for one level alone. Before the cases described below (commit 8ee25b5)
the lane's control draw caught 16 of 20 and the engine's draws 29 of 30 and
17 of 20.

Against the draw of the bench before these runs, the lane's capture-mark
select is caught by the capture marks of ``captures``, the B-window wait by
the segments of ``short`` that stop 25 to 31 bytes into a window, the
start-byte test of the head part by the restarts of ``short``, and the age
of the slot order by the slot order part of ``alternate``. Each of these
checks was seen to fail in this way, which is how it was checked. The slot
order part also catches a look-up mutant of the top's draw that survived
before.

.. list-table:: Survivors
   :header-rows: 1

   * - Level, draw
     - Place and change
     - Why no test catches it
   * - top, all
     - ``lane_fetch`` of lane 1, pool entry 7: bit 2 of the entry's sequence
       stuck at 1 in the compare that frees it
     - the entry is freed four windows later or when its stream restarts,
       so the pool holds one entry less for a while; no run needs all
       twelve entries for its rate
   * - top, all
     - ``lane_window``: bit 2 of the head position sum stuck at 1
     - the sum is compared with 32 and lies below 64, so bit 2 never
       decides; equivalent
   * - top, all
     - ``engine_registers``: bit 22 of ``TX_REQUESTS`` read as 0
     - needs 4,194,304 transmit requests after a clear, beyond any run
   * - top, all
     - event queue of lane 0: bit 2 of the credit sum stuck at 0
     - the credit limit becomes 7 instead of 4, and the words in flight
       then fill the eight entries without overflow; only ``ev_valid``
       timing changes, which the interface leaves free
   * - top, control
     - ``lane_context`` of lane 3: the look-up's slot vector inverted;
       ``lane_registers`` of lane 2: bit 11 of the upper half of
       ``SEGMENTS`` stuck at 1
     - slots are kept longer or reused in another order, which moves the
       window latency within its bound and changes no word; the counter
       needs 65,536 segments in one lane, beyond the run time
   * - lane, all
     - ``lane_fetch``: the free test of pool entry 11, bit 0 inverted
     - entry 11 then never looks free, so the pool works with 11 entries.
       The counted free entries still include it, and kept windows are
       given back a little earlier, which costs a refetch and no word
   * - lane, all
     - ``lane_context``: bit 2 of slot 6's queued count stuck at 0 in its
       idle test
     - the test only lets the pool give back the slot's kept windows while
       4 to 7 of its segments are queued and none is in the pipeline; the
       stream then refetches from the slot's own position, so only the
       window count changes, in a state that no run reaches
   * - lane, all
     - ``lane_context``: reset value of the second read stage of bank 0
       set to 1
     - the first cycle after reset then returns a read into a slot that is
       not valid, during the context clear, and the slot is marked
       unread again when it is allocated; no output can show it
   * - engine, control
     - ``engine_align``: the reset of ``line_valid_q`` lost
     - the register copies ``read_valid``, which the reset clears in its
       first cycle, so it is 0 from the second cycle of every reset of the
       specified length on, while the reset still holds ``tpl_valid`` low;
       equivalent
   * - engine, control
     - ``engine_fetch``: the template write's slot test inverted in the load
       of ``issue_high_q``
     - the register is then never loaded and keeps its power-up value. At
       1 every window also captures the high line, which only a window that
       spans two lines uses, so no output changes. At 0 every such window is
       wrong, which ``workload`` and ``short`` show on a copy of the RTL, so
       the register held 1 in the runs where the mutant survived

The engine's survivor of the all-modules draw, a staged step record that has
waited never blocking step advance, is the same change as one of its control
survivors, and the ``STEP_WRITE`` case of ``loading`` now catches both,
because the write then waits for the verdict burst to end, later than the 3
or 4 cycles that the engine's description gives. The re-read races of
``backpressure`` catch the lane's control survivors in the read of a new
slot, slot 7's read flag dropped and slot 0's read return inverted, because
the step is applied before the read returns and the read then overwrites it.
The alternating steps of ``backpressure`` catch the direct step queue's write
select of entry 3 inverted, which gives that entry the end bit of the step
written before it. The pool case of ``core_reset`` catches the byte chain's
end-mark term stuck at 1 in its step from *k* - 1 to *k* template bytes
consumed, at every byte and *k* where the chain has that term. The chain then
steps on after the response has ended, and where that takes the word past
the end of window A, the window's pool entry is freed at the end instead of
at the next step, so the pool gives back no kept window where the lane's
description has it give one back.

Each new case was seen to fail on a copy of the RTL with its change made by
hand, the byte chain's term at each of its 27 places alone, and the twelve
runs pass on the RTL in Verilator. The mutant check of the sign-off command
then caught the same mutants in the CI run of commit 3974ba0.

Coverage
~~~~~~~~

The coverage check of the sign-off command was run at each level in the runs
named under *Results*, with the whole bench. It is part of ``make bench``
and so of CI. No exclusion is needed, so no configuration has a
``[[coverage.exclude]]`` entry and the RTL switches coverage off nowhere.

.. list-table:: Coverage, whole bench, commit 8ee25b5
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Bar
   * - ``response_checker``
     - 100% (1,790 of 1,790)
     - 99.86% (690 of 691)
     - 90%
   * - ``check_lane``
     - 100% (1,180 of 1,180)
     - 99.75% (404 of 405)
     - 90%
   * - ``script_engine``
     - 100% (285 of 285)
     - 100% (134 of 134)
     - 90%

.. list-table:: Not reached
   :header-rows: 1

   * - Place
     - What it needs
   * - ``lane_fetch`` line 356: a window that arrives for an entry that a
       stream reset dropped after its request (the only branch not reached,
       at the lane and at the top)
     - a slot given up or restarted while one of its windows is still on
       its way, which needs a window requested beyond the bytes consumed
       and delayed past the end of its segment

Not checked
-----------

The bench does not check ``WINDOW_WAIT``, the exact count of ``WINDOWS``
outside the slot order part of ``alternate`` (elsewhere only that it is not
zero after traffic), ``scan_out``, or that
``seg_ready`` is made from registers alone. The lane counters are not taken
past 65,535, nor the engine's counters past 65,535, since that needs more
events in one lane or engine counter than a run's time allows. It does not rewrite a line or
step with new contents while it is in use, so the whole-window rule is
exercised only with equal contents. A start command is not raced with a
verdict of the same connection. Addresses between 0x0200 and 0x0FFF are not
used, because the interface does not say whether they lie in a block.

The bound of 23 cycles on the window latency during template writes is the
bench's own, derived above. The 600-cycle windows of ``alternate`` are
judged by the share of offered beats taken, because the last beat of each
response is short and the byte rate of the window stays near 208 Gb/s even
at one beat a cycle. The design's assertions judge nothing before the first
resets of a run. DR-9, DR-10 and DR-11 are matters of timing, layout and
size, not of the bench.

Scan shift check
----------------

``make scan-check-check_lane`` and ``make scan-check-script_engine`` shift
data through every scan chain of a partition's placed netlist. The layout
tool writes the netlist from the level's database (``3_place``, or the final
one with ``SCAN_CHECK_STAGE=6_final``), and Verilator runs it with the
platform's combinational cell models under ``$FLOW_HOME``. Those models exist
in RVT only, so LVT and SLVT copies are made by name in ``build/scan_check/``
at each run. The scan flip-flop (``SDFH``) has a functional model of the
project's own in ``tests/scan_check_cells.sv``, and the clock gate uses the
testbench's model in ``tb/macros``. The simulation has no delays.

``tests/scan_check_tb.sv`` reads the chain order that the stitch writes
(``scan_chains.txt``), holds ``scan_en`` high and leaves every other input
open, and starts every flip-flop from a random value. Each chain is given an
alternating pattern, a walking one and a walking zero, each as long as the
chain. Every bit must leave at ``scan_out`` exactly the chain's length later,
inverted when the length is odd, because every stage drives only its
inverted output. The check fails on any wrong bit, on a chain order with a
gap or an unknown chain, on a missing database, netlist, chain order or cell
model, on a build error, and on a run longer than 120 seconds.
``make scan-check-response_checker`` checks the top's twelve chains: its
own two from its chain order, and each partition's chains in the
partition's own order under the top's scan port that feeds them, from the
partitions' netlists of their own runs of the check.

.. list-table:: Scan shift on the placed partitions
   :header-rows: 1

   * - Level
     - Chains
     - Cycles
     - Result
     - Time
   * - ``check_lane``
     - 2, of 6,396 stages each
     - 25,584
     - pass
     - 60 s
   * - ``script_engine``
     - 2, of 1,310 stages each
     - 5,240
     - pass
     - 19 s

.. list-table:: Scan shift on the routed databases (``6_final``), commit 5873636
   :header-rows: 1

   * - Level
     - Chains
     - Result
   * - ``check_lane``
     - 2, of 6,396 stages each
     - pass
   * - ``script_engine``
     - 2, of 1,314 and 1,313 stages
     - pass
   * - ``response_checker``
     - 12: the top's own 2 of 1,741 stages each (one with a lockup
       latch), the engine's 2 and the 8 of the four lanes
     - pass

The databases were those in the working tree, with the clock gates' test
enable joined to ``scan_en``. The time is mostly the model build. Copies of
the lane netlist, each with one fault on chain 0, were given to the check
with ``SCAN_CHECK_NETLIST`` and all failed:

.. list-table:: Faulty lane netlists
   :header-rows: 1

   * - Fault
     - Result
   * - scan input of stage 3,000 tied low
     - chain 0 fails, 9,594 wrong bits
   * - scan input of stage 3,000 inverted
     - chain 0 fails, 19,188 wrong bits
   * - stage 3,000 fed from stage 2,997, two stages short
     - chain 0 fails, 9 wrong bits (the alternating part cannot show it)
   * - test enable of all 795 clock gates tied low
     - both chains fail, 9,594 wrong bits each

The check does not show that the order in ``scan_chains.txt`` is the order of
the netlist's connections, only each chain's length and polarity from end to
end. It does not check that every scan flip-flop other than the spares is on
a chain, the capture cycle, or shift timing at 100 MHz; shift timing is
left to the sign-off command's ``shift`` mode.

Write-data hold proof
---------------------

``make wdata-hold-proof`` proves on ``top_config_bus`` that ``cfg_req_wdata``
holds in the cycle after every request to a lane, which ``COMPARE_CONTROL``
needs (*Top level*, *AXI-to-core handshake*). SymbiYosys runs the property
of ``tests/formal/config_bus_hold.sv`` with the bus starting in reset, and a
cover shows a write request to a lane. The target then runs the proof on a
copy of the bus that loads the write data while a request is active, and
fails unless that proof fails. It runs in ``make test`` and ``make signoff``.
