Interface of the response checker
==================================

The response checker (``response_checker``) is one port's checking block of
the traffic test appliance. It takes 256-bit segment beats from the MAC,
checks every received response byte against the expected template of its
connection, sends transmit requests to the traffic generator and reports
verdicts and captured fields as 64-bit event words to the host DMA. Scripts
and templates are loaded, and counters read, over an AXI4-Lite slave.

This page gives what is seen at the top ports, at the partition ports and in
the registers. Numbers that verification needs are given here once. The
internal pipeline is described in the specification.

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1,176 ps). ``axi_clk`` is made inside the block by a
clock gate that passes every second rising edge of ``clk``, so its period is
2,352 ps and its high phase is one half ``clk`` period. Every AXI4-Lite port
is sampled and driven on ``axi_clk`` rising edges. ``axi_clk_phase`` is a
registered output of the ``clk`` domain that is high in exactly the ``clk``
cycles that end on an ``axi_clk`` rising edge.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
     - Effect of this reset alone
   * - ``rst_n``
     - ``clk``: ingress, lanes, script engine, event merge, core registers
     - 8 ``clk`` cycles
     - All core state and the connection contexts return to their reset
       state. Template, flags and step memories keep their contents. After
       release the lanes clear all 2,048 contexts to IDLE, which takes 260
       ``clk`` cycles, and ``seg_ready`` stays low until the clear ends.
       An AXI access that is on the core side when ``rst_n`` asserts
       completes with SLVERR. Core-side accesses that arrive while the core
       is in reset complete with SLVERR without effect.
   * - ``axi_rst_n``
     - ``axi_clk``: AXI4-Lite slave and its own registers
     - 8 ``clk`` cycles (4 ``axi_clk`` cycles)
     - The AXI slave returns to idle with every ``s_axi_*ready`` and
       ``s_axi_*valid`` low, and ``SCRATCH`` returns to 0. A core-side
       access in progress still completes on the core side, and its
       response is dropped. Traffic, events and transmit requests continue.

Both resets may change at any time. Each is taken through a two-stage
synchronizer in its own domain, so its assertion and its release act two
cycles of that domain later. An access may be made in the first ``axi_clk``
cycle in which ``s_axi_awready`` or ``s_axi_arready`` is seen high after a
reset. The clock divider that feeds the AXI clock gate runs through both
resets and is cleared in the last cycle of each core reset, so the phase of
``axi_clk`` is defined from the end of the first core reset on, and the
``axi_clk`` cycle that holds a core-reset release may last three ``clk``
cycles. At power-up the first ``axi_rst_n`` must end at least 8 ``clk``
cycles after the first ``rst_n``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``seg_valid``, ``seg_ready``
     - in, out
     - 1, 1
     - ``clk``
     - ingress handshake; a beat transfers in a cycle with both high
   * - ``seg_data``
     - in
     - 256
     - ``clk``
     - beat bytes; byte *k* is ``seg_data[8k+7:8k]``
   * - ``seg_side``
     - in
     - 32
     - ``clk``
     - sideband, see below
   * - ``ev_valid``, ``ev_ready``, ``ev_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - event words to the host DMA
   * - ``tx_valid``, ``tx_ready``, ``tx_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - transmit requests to the traffic generator
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data
   * - ``axi_clk_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycle that ends on an ``axi_clk`` rising edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - ``clk``
     - scan chains; bits 1:0 top, 3:2 script engine, 5:4 lane 0,
       7:6 lane 1, 9:8 lane 2, 11:10 lane 3

``scan_out`` is driven low in the RTL. The chains are stitched in the layout.

Segment ingress
~~~~~~~~~~~~~~~

.. list-table:: ``seg_side`` layout
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - connection
     - connection ID; bits 1:0 select the lane
   * - 16:11
     - count
     - valid bytes in the beat, 1 to 32, held in bytes 0 to count-1
   * - 17
     - start
     - first beat of a segment
   * - 18
     - end
     - last beat of a segment
   * - 31:19
     - reserved
     - ignored

A segment is one or two beats of one connection, at most 64 bytes. A beat
that is not the last of its segment carries 32 bytes. The two beats of a
segment follow each other on ``seg_`` with no beat of another connection of
the same lane between them. A beat that breaks these rules is not checked for
and gives undefined verdicts and event words on its own connection only.

The lane takes every beat as follows, so that its counters stay defined. A
beat continues a segment only when it has no start flag and follows, among
the lane's beats, a first beat of its own connection that had no end flag.
Any other beat starts a segment of its own connection, whatever its flags.
A beat of another connection between the two beats of a segment therefore
ends that segment, and the second beat is checked as a segment of its own.
The verdicts and events of the interrupted connection are then undefined,
and the beat in between is checked as usual. A byte count above 32 is taken
as 32. A segment left without its end costs its lane one cycle when the next
segment of the lane starts.

``seg_ready`` depends only on registers. It is low while the core is in reset
and during the context clear that follows. With traffic that keeps the segment
rules spread over the four lanes in turn, ``seg_ready`` stays high and the
block takes one beat every cycle.

Event output
~~~~~~~~~~~~

Every event word is self-contained, so the merge of the four lanes may
interleave words of different lanes in any order. The words of one lane keep
their order.

.. list-table:: Event word, common fields
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - type: 1 verdict, 2 capture, 3 partial capture, 4 unexpected data
   * - 60:50
     - connection
   * - 49:41
     - step of the connection when the event was made

.. list-table:: Verdict word (type 1), made once per response
   :header-rows: 1

   * - Bits
     - Field
   * - 40:38
     - result: 0 pass, 1 mismatch, 2 field too long, 3 capture overflow
   * - 37:22
     - response length: every received byte of the response up to and
       including the end mark, captured or not, modulo 65,536
   * - 21:0
     - zero

.. list-table:: Capture word (type 2 or 3), up to four per field
   :header-rows: 1

   * - Bits
     - Field
   * - 40:38
     - field number within the response, counting from 0, modulo 8
   * - 37:36
     - part: the word holds field bytes 4*part to 4*part+3
   * - 35
     - last word of this piece of the field
   * - 34:32
     - valid bytes in this word, minus 1
   * - 31:0
     - field bytes, the lowest-numbered in bits 7:0

Type 3 (partial capture) carries the whole 4-byte groups of a field that is
still open when its segment ends. The 1 to 3 bytes of a group that is not yet
complete stay in the connection's context. The rest of the field, those bytes
first, follows as type 2 words from a later segment of the same connection,
with the part numbers continuing.

.. list-table:: Unexpected-data word (type 4), one per segment
   :header-rows: 1

   * - Bits
     - Field
   * - 40:34
     - number of unexpected bytes in the segment, 1 to 64
   * - 33:0
     - zero

Transmit request
~~~~~~~~~~~~~~~~

.. list-table:: ``tx_data`` layout
   :header-rows: 1

   * - Bits
     - Field
   * - 63:53
     - connection
   * - 52:44
     - step being entered
   * - 43:36
     - template line of that step
   * - 35
     - start flag, 1 when a start command enters the step and 0 when step
       advance enters it
   * - 34:28
     - request sequence number
   * - 27:0
     - payload from the step record or the start command

A transmit request is made when a connection enters a step, by a start
command or by step advance. The request sequence number counts the requests
that have transferred on ``tx_`` since the core reset, modulo 128, so the
first request after a core reset carries 0 and the traffic generator can
detect a lost request. When a request transfers on ``tx_`` in cycle *t*,
every beat that transfers on ``seg_`` in cycle *t+1* or later is checked
against the new step.

Dialog and checking
-------------------

Each connection has a context with a state (IDLE, ACTIVE, PENDING, DONE), a
step and a template position. After a core reset every context is IDLE. A
start command puts a connection into a step: it becomes ACTIVE with its
template position at byte 0 of the step's template line, and a transmit
request is made.

While a connection is ACTIVE, each received byte is compared with the
template byte at the template position, under the line's compare mask. A
masked-out byte matches any value. A capture mark on a template byte opens a
variable-length field there: the received bytes that follow are captured, and
the template position stays on the marked byte, until a received byte equals
the marked byte (the delimiter). That byte closes the field and is consumed
against the marked byte like any other. An empty field is allowed. A field
longer than 16 bytes gives the result "field too long"; its first 16 bytes
are captured and the search for the delimiter goes on.

The response ends when the template byte under the end mark is consumed. A
verdict is then made with the first error of the response, or pass, and the
connection becomes PENDING. Received bytes while a connection is IDLE,
PENDING or DONE, including bytes after the end of a response in the same
segment, are unexpected: they are dropped, and each segment that holds any
gives one unexpected-data word.

A verdict goes to the step record of the step that was checked. Its pass or
fail half names the next step and that step's template line. The connection
enters that step with a transmit request, or becomes DONE when the half's end
bit is set.

Each segment may hold at most ``CAPTURE_SLOTS`` fields (2 as built). A
segment with more gives its response the result "capture overflow"; the
extra fields are delimited but not captured. A full event queue stalls the
lane and never changes a verdict.

.. list-table:: Template flags word, one per template line
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - compare mask, bit *b* for byte *b* of the line; 1 compares the byte
   * - 37:32
     - capture mark 0: bit 37 valid, bits 36:32 byte position
   * - 43:38
     - capture mark 1: bit 43 valid, bits 42:38 byte position
   * - 49:44
     - end mark: bit 49 valid, bits 48:44 position of the template's last byte
   * - 50
     - header name: the line's letters compare without regard to case
       (section *Case-insensitive header names*)
   * - 63:51
     - spare, zero

Every template starts at byte 0 of a line and runs over the following lines,
wrapping from line 255 to line 0, to its end mark. A mask bit of 0 on a byte
under a capture mark or the end mark is allowed. Under a capture mark the mask
bit has no effect. Under the end mark without a capture mark the byte matches
any value. The two capture marks of a line must be at different positions.

.. list-table:: Step record, one per step
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - next step after a pass
   * - 16:9
     - template line of that step
   * - 25:17
     - next step after a fail
   * - 33:26
     - template line of that step
   * - 34
     - the dialog ends after a pass
   * - 35
     - the dialog ends after a fail
   * - 63:36
     - payload of the next step's transmit request

Case-insensitive header names
-----------------------------

The lanes compare the template lines of header names without regard to the
case of ASCII letters, so that a response may spell a header name such as
``Content-Length`` in either case. A line is a header-name line when bit 50
of its flags word is set, which is bit 18 of ``TPL_FLAGS_HI``. Every other
line compares exactly, and so does every line in a lane whose ``EXACT_CASE``
is set (section *Exact-case control*).

A received byte *r* equals a template byte *t* of a header-name line when
*r* = *t*, or when *r* and *t* differ only in bit 5 and *t* is an ASCII
letter, 0x41 to 0x5A or 0x61 to 0x7A. Every other pair of bytes is unequal.
This includes the pairs that differ only in bit 5 but are not letters, and
bytes with bit 7 set, which are never letters.

.. list-table:: Pairs that differ only in bit 5
   :header-rows: 1

   * - Bytes
     - In a header-name line
   * - ``A`` to ``Z`` (0x41 to 0x5A) and ``a`` to ``z`` (0x61 to 0x7A), of
       the same letter
     - equal
   * - ``@`` (0x40) and the grave accent \` (0x60)
     - unequal
   * - ``[`` (0x5B) and ``{`` (0x7B)
     - unequal
   * - ``\`` (0x5C) and ``|`` (0x7C)
     - unequal
   * - ``]`` (0x5D) and ``}`` (0x7D)
     - unequal
   * - ``^`` (0x5E) and ``~`` (0x7E)
     - unequal
   * - ``_`` (0x5F) and DEL (0x7F)
     - unequal
   * - every other such pair, both bytes in 0x00 to 0x3F or both in 0x80
       to 0xFF
     - unequal

This equality takes the place of exact equality wherever a received byte is
compared with a template byte of a header-name line. A byte without a capture
mark and with its mask bit 1 is a mismatch only when the two bytes are
unequal by this rule. Under a capture mark, the received bytes that are
unequal to the marked byte by this rule are captured, and the first one that
is equal closes the field as its delimiter.

Everything else is as for any other line. A byte whose mask bit is 0 matches
any value, and the end mark ends the response when its byte is consumed.
Captured bytes are reported as received, in their own case. Event words,
verdict results and counters keep their meaning.

The flag applies to the bytes of its own line. A template may mix
header-name lines and other lines, and each template byte is compared under
the flag of the line that holds it, whatever segment, beat or window it is
compared in. Where a response runs across the boundary between a flagged
line and one without the flag, in either order, the bytes before the
boundary follow the first line's flag and the bytes after it the second
line's.

Register map
------------

Addresses are byte addresses on 16 bits. Every register is 32 bits wide and
word aligned. A write must have ``s_axi_wstrb`` equal to 4'b1111.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
   * - address in no block below
     - DECERR; a read returns 0
   * - write with a partial strobe, or to an unused offset in a block
     - SLVERR, no effect
   * - core-side block while the core is in reset or clearing contexts
     - SLVERR, no effect; a read returns 0
   * - access on the core side when ``rst_n`` asserts
     - SLVERR
   * - write to a read-only register
     - OKAY, no effect

The slave serves one access at a time. When a write (address and data both
present) and a read are both waiting in the same ``axi_clk`` cycle, the
write is taken first. Write address and write data may arrive in either
order or together.

.. list-table:: Blocks
   :header-rows: 1

   * - Base
     - Block
     - Side
   * - 0x0000
     - top registers ``ID``, ``STATUS``, ``SCRATCH``
     - AXI
   * - 0x0100
     - top counters
     - core
   * - 0x1000
     - script engine
     - core
   * - 0x2000, 0x3000, 0x4000, 0x5000
     - lanes 0, 1, 2, 3
     - core

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x50524301
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0: core in reset or clearing contexts
   * - 0x0008
     - ``SCRATCH``
     - RW
     - free for software, reset by ``axi_rst_n``
   * - 0x0100
     - ``INGRESS_BEATS``
     - RC
     - beats taken on ``seg_``
   * - 0x0104
     - ``EVENT_WORDS``
     - RC
     - words sent on ``ev_``

RC counters are read-only, 32 bits, wrap, and are cleared by any write.

.. list-table:: Script engine registers (base 0x1000)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000 to 0x01C
     - ``TPL_DATA0`` to ``TPL_DATA7``
     - WO
     - staging for a template line; ``TPL_DATA``\ *n* holds bytes 4n to
       4n+3, the lowest in bits 7:0
   * - 0x020, 0x024
     - ``TPL_FLAGS_LO``, ``TPL_FLAGS_HI``
     - WO
     - staging for the line's flags word, bits 31:0 and 63:32
   * - 0x028
     - ``TPL_WRITE``
     - WO
     - bits 7:0 line number; writes the staged line and flags. The write
       response comes after both memories are written, at most 520
       ``clk`` cycles later
   * - 0x030, 0x034
     - ``STEP_LO``, ``STEP_HI``
     - WO
     - staging for a step record
   * - 0x038
     - ``STEP_WRITE``
     - WO
     - bits 8:0 step number; writes the staged record
   * - 0x040
     - ``START_STEP``
     - WO
     - bits 8:0 step, bits 23:16 its template line
   * - 0x044
     - ``START_PAYLOAD``
     - WO
     - bits 27:0 payload of the first transmit request
   * - 0x048
     - ``START_CONN``
     - WO
     - bits 10:0 connection; starts it at ``START_STEP``. The write
       response comes after the transmit request has transferred on ``tx_``
   * - 0x080
     - ``VERDICTS_PASS``
     - RC
     - verdicts with result pass
   * - 0x084
     - ``VERDICTS_FAIL``
     - RC
     - verdicts with any other result
   * - 0x088
     - ``TX_REQUESTS``
     - RC
     - transmit requests made
   * - 0x08C
     - ``WINDOWS``
     - RC
     - template windows served to all lanes

Staging registers are not readable. A read of a write-only register returns 0
with OKAY. A template line or step that is rewritten while connections use it
may be read by a lane before or after the write, whole, never mixed within one
window. The flags of the line where a connection's segment ended are kept in
its context, so the next segment of that connection may compare the bytes
of a rewritten line under the flags of its other version. A start command on a connection that is
ACTIVE or PENDING restarts its dialog. The lane applies a new step at a
segment boundary of its connection: a segment that is being compared when the
step arrives completes against the old step. A segment whose beats transferred
before the transmit request but whose comparison has not begun may be checked
against either step.

.. list-table:: Lane registers (base 0x2000 + 0x1000 * lane)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``BEATS``
     - RC
     - beats taken
   * - 0x004
     - ``SEGMENTS``
     - RC
     - segments taken, counted as beats with the start flag
   * - 0x008
     - ``VERDICTS``
     - RC
     - verdicts made
   * - 0x00C
     - ``UNEXPECTED``
     - RC
     - segments with unexpected bytes
   * - 0x010
     - ``CAPTURES``
     - RC
     - fields captured, counting each piece that makes at least one
       capture word
   * - 0x014
     - ``EVENTS``
     - RC
     - event words made
   * - 0x018
     - ``WINDOW_WAIT``
     - RC
     - cycles in which the comparator waited for a template window
   * - 0x01C
     - ``COMPARE_CONTROL``
     - RW
     - exact-case control (section *Exact-case control*)
   * - 0x020
     - ``MAX_WINDOW_LATENCY``
     - RC
     - most cycles from a window request leaving the lane to its arrival
       at the lane
   * - 0x024
     - ``MAX_CONTEXT_LOOP``
     - RC
     - most cycles from a segment's last word leaving the gearbox to its
       updated context being visible to a following segment, not counting
       cycles in which the lane is held by back-pressure

Offsets 0x028 to 0xFFC are unused.

Exact-case control
------------------

Each lane has one read-write register, ``COMPARE_CONTROL`` at offset 0x01C,
with which software can turn the header-name rule off in that lane.

.. list-table:: ``COMPARE_CONTROL``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``EXACT_CASE``
     - 0
     - 1: every template line compares exactly, whatever its bit 50. 0:
       header-name lines compare without regard to case
   * - 31:1
     - reserved
     - 0
     - read 0, writes ignored

A read returns the register with OKAY. A write with a full strobe gets OKAY
and sets ``EXACT_CASE`` to bit 0 of the write data. A write with a partial
strobe gets SLVERR and has no effect, as at every other address. The core
reset (``rst_n``) clears the register, and the first access after the reset
reads 0. A write to ``COMPARE_CONTROL`` clears no counter, and a write to a
counter leaves ``COMPARE_CONTROL`` as it is.

``EXACT_CASE`` is applied to each byte compare as it is made. A new value is
in force from the ``clk`` cycle in which the lane returns the write's
response to the top, which is before the AXI write response. Every segment
whose first beat is sent on ``seg_`` after the AXI write response has been
received is therefore compared under the new value, in every lane that took
the write. A segment that was sent before the AXI write response can be
compared wholly under the old value, wholly under the new one, or split: its
bytes compared before the cycle of the change take the old value and the rest
the new one. This holds both for a segment that the lane is comparing when
the value changes and for one that still waits in the ingress buffer. The
verdict of such a segment is pass, or a mismatch at a byte that is unequal
under at least one of the two values, and every byte that is equal under both
values behaves as under either. Captured bytes, events and counters follow
the same rule byte by byte.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more lanes have event words in one cycle
     - served round-robin, one word a cycle; the order between lanes is free
   * - two or more lanes' verdicts in one cycle
     - the engine takes them round-robin; each lane's verdicts keep their
       order, and the order of transmit requests between lanes is free
   * - a verdict and a start command for one connection
     - served in the order the engine takes them; the later one sets the step
   * - a next step and a segment of the same connection in the lane
     - a segment being compared completes against the old step; a queued
       segment that transferred before the transmit request may use either
   * - ``TPL_WRITE`` to a line that a lane is fetching
     - the window is read whole before or after the write
   * - a write and a read waiting on AXI in one cycle
     - write first
   * - an AXI access and ``rst_n``
     - see the reset table
   * - a write to ``COMPARE_CONTROL`` and a segment sent before its AXI
       write response, being compared or waiting
     - bytes compared from the cycle of the lane's response on use the new
       value, earlier bytes the old one, so the segment takes either value
       or both (section *Exact-case control*)
   * - a write to ``COMPARE_CONTROL`` and a segment sent after its AXI write
       response
     - the new value
   * - a write to ``COMPARE_CONTROL`` and an event that a counter counts
     - the counter counts the event, and the write clears no counter
   * - ``COMPARE_CONTROL`` and ``rst_n``
     - the reset clears ``EXACT_CASE``; a write that is on the core side
       when ``rst_n`` asserts gets SLVERR, as in the reset table

Partition ports
---------------

Every partition port is registered inside the partition, inputs and outputs
alike. All run on ``clk``. ``rst`` is a synchronous, active-high reset from
the top, which each partition delays by two more register stages before use.

.. list-table:: ``check_lane`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``clear_done``
     - out
     - 1
     - high once the context clear after reset has ended
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ingress beat; ``in_ready`` high promises room for four more beats
   * - ``in_data``, ``in_side``
     - in
     - 256, 32
     - beat and sideband, as on ``seg_``
   * - ``tpl_req_valid``, ``tpl_req_pos``
     - out
     - 1, 13
     - window request: line in bits 12:5, byte in bits 4:0. At most four
       requests of a lane are outstanding
   * - ``tpl_valid``, ``tpl_lane``
     - in
     - 1, 2
     - window broadcast and the lane it is for
   * - ``tpl_data``, ``tpl_flags``
     - in
     - 256, 64
     - 32 template bytes from the requested position, and the flags of the
       line that holds the last of them
   * - ``vrd_valid``, ``vrd_ready``
     - out, in
     - 1, 1
     - verdict handshake
   * - ``vrd_conn``, ``vrd_step``, ``vrd_result``
     - out
     - 11, 9, 3
     - connection, step checked, result
   * - ``step_valid``
     - in
     - 1
     - next step; always accepted
   * - ``step_conn``, ``step_step``, ``step_line``, ``step_done``
     - in
     - 11, 9, 8, 1
     - connection, step entered, its template line, dialog ended
   * - ``ev_valid``, ``ev_ready``, ``ev_data``
     - out, in, out
     - 1, 1, 64
     - event words; a word transfers in every cycle in which ``ev_valid`` is
       high. ``ev_ready`` high promises room for four more words
   * - ``lane_id``
     - in
     - 2
     - the lane's number, tied at the top; windows with another
       ``tpl_lane`` are ignored
   * - ``cfg_req_valid``, ``cfg_req_write``
     - in
     - 1, 1
     - configuration request, one outstanding at a time
   * - ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 10, 32
     - word offset within the partition's block (byte offset bits 11:2)
       and write data. ``cfg_req_wdata`` must hold its value in the cycle
       after ``cfg_req_valid``, since ``COMPARE_CONTROL`` takes bit 0 in
       that cycle
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_rdata``
     - out
     - 1, 1, 32
     - one response for every request, two cycles after it, reads and
       writes alike; error for an unused offset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; ``scan_out`` is 0 in the RTL

``script_engine`` has the same ``clk``, ``rst``, ``cfg_``, and scan ports, the
lane-facing ports packed four wide (lane *n* in the *n*-th slice), and the
transmit port:

.. list-table:: ``script_engine`` ports besides ``clk``, ``rst``, ``cfg_`` and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``tpl_req_valid``, ``tpl_req_pos``
     - in
     - 4, 52
   * - ``tpl_valid``, ``tpl_lane``, ``tpl_data``, ``tpl_flags``
     - out
     - 1, 2, 256, 64
   * - ``vrd_valid``, ``vrd_ready``
     - in, out
     - 4, 4
   * - ``vrd_conn``, ``vrd_step``, ``vrd_result``
     - in
     - 44, 36, 12
   * - ``step_valid``
     - out
     - 4
   * - ``step_conn``, ``step_step``, ``step_line``, ``step_done``
     - out
     - 44, 36, 32, 4
   * - ``tx_valid``, ``tx_ready``, ``tx_data``
     - out, in, out
     - 1, 1, 64

The top places one register stage on the broadcast (``tpl_*``), on the
ingress bus and on each lane's ``in_ready`` in the spine. Each lane's
``ev_`` ends in a queue of the top. The other partition ports cross the top
without a register. Two partition inputs have no port register inside their
partition. ``tx_ready`` enables the script engine's transmit output register
directly, because a registered ready would need a skid stage in front of the
top port. Bit 0 of a lane's ``cfg_req_wdata`` enters ``COMPARE_CONTROL``
through the register's load select, in the cycle after the request, while
the top still holds it.
