=====================================
Specification of the response checker
=====================================

The response checker (``response_checker``) is the checking block of one
200G port of the traffic test appliance. It emulates 2,048 client
connections. For each connection it follows a scripted dialog: a step asks
the traffic generator to send a request, every byte of the response that
comes back from the MAC is compared with the step's expected template,
variable-length fields are captured, and a verdict moves the dialog to its
next step. The chip holds eight of these blocks, one per port.

The block is built in ASAP7 at 850 MHz (1,176 ps) as one top level with two
hardened partitions. The check lane (``check_lane``) is placed four times.
Each instance serves the connections whose ID ends in its lane number and
keeps the contexts of those 512 connections. The script engine
(``script_engine``) is placed once. It holds the template lines and dialog
steps that all lanes share, serves template windows to the lanes on one
broadcast bus, and turns verdicts into next steps and transmit requests. The
top steers ingress beats to the lanes, merges their event streams and holds
the AXI4-Lite register block.

What is seen at the ports and in the registers is given in *Interface of the
response checker*, which this specification follows and does not repeat.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAM macros
   * - top
     - ``response_checker``
     - 1
     - 9,000
     - none
   * - lane partition
     - ``check_lane``
     - ``u_lane_0`` to ``u_lane_3``
     - 23,000 each
     - 2 x ``fakeram_256x128`` each
   * - engine partition
     - ``script_engine``
     - ``u_script_engine``
     - 18,000
     - 4 x ``fakeram7_64x256``, 3 x ``fakeram_256x64``
   * - block
     -
     -
     - 119,000 placed, 50,000 unique
     - 15

The planned counts are estimates until the first synthesis. The only size
parameter is ``CAPTURE_SLOTS`` on ``check_lane``, the number of capture slots
per lane. It is planned at 4 and may be set from 2 to 6. Throughput does not
depend on it. It is set once, after the first synthesis, to the value that
brings the lane nearest its planned 23,000 cells.

Synthesis of the present RTL (*Synthesis*, section *Cell counts*) puts the
lane at 1.7 times its planned count, the engine at half and the top at 1.2
times, about 177,000 cells for the block. The lane's registers alone are more
than half its planned count, and the top's four event queues hold 2,048 of
its 3,482 registers.
Each capture slot costs about 1,700 cells, so no value of ``CAPTURE_SLOTS``
brings the lane to its estimate, and it is set to 2, the value nearest
(*Synthesis*, section *Capture slots*).

Lane *n* serves the connections whose ID bits 1:0 equal *n*. Within the
lane, a connection is known by its local index, ID bits 10:2.

Data flow
=========

**Ingress.** A beat that transfers on ``seg_`` is held in the ingress
register at the inner corner of the notch, and its lane is decoded from
connection bits 1:0. When that lane's ``in_ready`` is high, the beat moves to
the spine register, which drives one 288-bit bus (data and sideband) to all
four lanes with one valid per lane. ``seg_ready`` is itself a register. It is
set for the next cycle when the core will be out of reset and the ingress
register will be empty or hold a beat whose lane is ready.

**Lane.** The lane queues each beat in its ingress buffer. When the first
beat of a segment enters, the lane looks up the connection's newest context
and requests the template windows that the segment will need. The gearbox
splits each beat into four 64-bit words, one per cycle. The byte chain
compares the 8 bytes of a word with the template under the line's compare
mask, finds the delimiters of capture fields and advances the template
position. The field stage tracks the fields and makes the verdict when a
response ends, and the write stage fills the capture slots, queues the event
words and writes the updated context back.

**Step advance.** The verdict goes to the engine on ``vrd_``. The engine
reads the step record of the checked step, sends the next step and its
template line back to the lane on ``step_``, and issues a transmit request on
``tx_``. The lane merges the next step into the connection's context, and
the connection's next response is checked against it.

**Events.** Each lane puts its verdict, capture and unexpected-data words in
its event queue and sends them on credit into a queue of its own in the top.
The top takes one word per cycle from the four queues, round-robin, and
sends it on ``ev_`` through a two-entry output register.

**Configuration.** The AXI4-Lite slave runs on ``axi_clk``. It answers the
top registers itself and hands every other access to the configuration bus
on ``clk``, which reaches the top counters, the engine and the lanes
(``cfg_``). One access is in progress at a time, and the slave answers when
the addressed block has responded.

**Back-pressure.** A low ``tx_ready`` holds step advance. Full verdict
queues in the engine hold ``vrd_ready`` low. A lane that can hand over
neither a verdict nor an event word stops taking beats, so its ``in_ready``
falls, the ingress register keeps its beat and ``seg_ready`` goes low.
Nothing is dropped, and back-pressure never changes a verdict.

Pipeline
========

Every partition port is registered inside its partition, so a path between
levels is a register, a top wire and a register. One exception is
``tx_ready``, which enables the engine's transmit output register directly
so that requests can transfer in consecutive cycles, and which is timed
against its port budget. The other is bit 0 of a lane's ``cfg_req_wdata``,
which enters ``COMPARE_CONTROL`` through its load select (section
*Exact-case control*). The top adds one register stage in the lower spine
on the ingress bus and on the template broadcast. The lanes' ``in_ready``
enter a register in the spine, their event ports end at the top's event
queues, and the other partition ports are wired straight through.

Top-level path
--------------

A beat taken on ``seg_`` in cycle *t* is in the ingress register in *t* + 1,
drives its lane's ``in_valid`` from the spine register in *t* + 2 at the
earliest, and is in the lane's port register in *t* + 3. A lane's
``in_ready`` is registered once more in the spine, so at most two beats
reach a lane after its ``in_ready`` falls. The ingress register passes a beat
on in the same cycle in which it takes the next, so the block takes one beat
per cycle while the lanes are ready. Each lane sends event words on credit
into an eight-word queue in the lower spine, and the merge takes one word per
cycle from the four queues, round-robin, into a two-entry output register
that drives ``ev_``. A window from the engine
passes the broadcast register in the lower spine and reaches all four lanes
one cycle later. A core-side access passes from the AXI slave to the
configuration bus through a four-phase handshake between ``axi_clk`` and
``clk``. The section *Top level* below gives each of these cycle by cycle.

Lane stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Timing rule
   * - Port register and ingress buffer
     - holds 10 beats, looks up the connection of a segment's first beat and
       starts its template fetch
     - depth from the lookahead, see *Ingress buffer depth*
   * - Connection slots
     - 8 slots, each with the newest context of a connection, its held next
       step and its template stream
     - the context SRAM is read only on a miss
   * - Gearbox (G)
     - 256 bits in, one 64-bit word per cycle
     - four cycles per beat, whatever its byte count
   * - Byte chain (C)
     - compares the 8 bytes of a word with the template and advances the
       template position
     - field state settles in one cycle
   * - Field stage (D)
     - tracks fields, forms the first error and the verdict, counts the
       capture slots that the word takes
     - one word per cycle
   * - Write stage (E)
     - writes the capture slots, queues event words and the verdict, writes
       the context back into the slot
     - context visible in the slot 4 cycles after the last word is in G

The gearbox spends four cycles on every beat, short ones included, so
segments in one lane start at least four cycles apart and a 64-byte segment
takes eight. On a miss, the first word of a segment reaches the byte chain
8 + *L* cycles after its first beat is in the lane's port register, where *L*
is the window latency from ``tpl_req_valid`` to ``tpl_valid`` at the lane's
ports. On a hit the window request leaves 4 cycles after the port register
instead of 5, and kept windows need no request at all.

A slot stays live across segments of other connections, and is reused only
when it has no queued segment, no segment in the pipeline, no pending write,
no read in flight and no held step. Every change of a context goes through
the slot and is written back whole, because the context SRAM has no bit
mask. A next step is compared with every slot, slots whose read is still in
flight included, and in held cycles too. A matching slot with a read in
flight or a segment in the pipeline holds the step until the read data
arrives or the last such segment has written back. With no matching slot the
step is written to the SRAM directly, and a look-up of that connection waits
for the write. A first word does not enter G while its slot holds a step, so
a new step takes effect at a segment boundary of its connection.

After a core reset the lane writes an IDLE context to every address of both
banks, one address of each per cycle, and then raises ``clear_done``.

Engine stages
-------------

A window request passes the engine's port register and enters that lane's
request queue of four entries. A round-robin arbiter picks one non-empty
queue per cycle and registers the SRAM addresses and enables. Both template
lines under the window and the flags word are read in one cycle, captured in
the line registers in window order, rotated to the requested byte and
registered on the broadcast. A template write takes a fetch slot of its own,
in which no window is read.

Verdicts enter per-lane queues of four entries. Step advance takes one item
per cycle, a pending start command ahead of the verdicts and the verdicts
round-robin, and reads the checked step's record two cycles after the
verdict transferred. The record's pass or fail half gives the next step. The
transmit request is on ``tx_`` two cycles after the read and the step
message on ``step_`` one cycle after the request transfers. A ``START_CONN``
command makes its entry from ``START_STEP`` and ``START_PAYLOAD`` without a
read.

.. include:: lane.rst

.. include:: engine.rst

.. include:: top.rst

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
     - Address
   * - Connection context
     - ``fakeram_256x128``
     - 2 per lane, 8 in all
     - 512 contexts of 128 bits per lane
     - bank: local index bit 0 (ID bit 2), row: ID bits 10:3
   * - Template data
     - ``fakeram7_64x256``
     - 4
     - 256 lines of 32 bytes
     - bank (even, odd): line bit 0, SRAM in the bank: line bit 7, row: line
       bits 6:1
   * - Template flags
     - ``fakeram_256x64``
     - 1
     - one 64-bit flags word per line
     - row: line
   * - Dialog steps
     - ``fakeram_256x64``
     - 2
     - 512 step records of 64 bits
     - SRAM: step bit 8, row: step bits 7:0

Every SRAM is reached through a wrapper module, which holds the chip enable
low in scan shift and in every cycle without an access. Read data is valid
only in the cycle after the read, and the reader registers it there.

The context holds the connection's dialog state, step and template position,
the flags of the line that holds the position, the response length and first
error so far, and the state of an open field with the one to three field
bytes that do not yet fill an event word. Its layout is the context word in
the section *Check lane*.

The template memories are written from the engine's staging registers, so a
line and its flags word are written in the same SRAM cycle. The flags word
keeps its spare bits. Bit 50 marks the lines of a header name. It is stored,
broadcast and kept in the context with the other flag bits, and the byte
chain reads it (section *Case-insensitive header names*).

The kit ships no simulation model for ``fakeram7_64x256``, so the testbench
has its own, whose read data is unknown after a cycle without chip enable as
in the kit's models. The memories have one typical timing view, used at every
corner, so timing figures that rest on them are estimates.

Template fetch
==============

A step names its template by line number. Every template starts at byte 0 of
its line and runs on over the following lines, wrapping from line 255 to line
0, to its end mark. A window is the 32 template bytes from any byte
position. It covers one line when it starts at byte 0 and two neighbouring
lines otherwise. The even-line bank and the odd-line bank are read in the
same cycle, so both lines under a window come from one fetch slot and are
rotated into place.

The flags SRAM is read once per window, for the line that holds the window's
last byte, and those flags come with the window. For the bytes of the line
before it, the lane uses the flags that came with the previous window of its
stream, or, for the first window of a stream, the flags kept in the context.
A template starts at byte 0 of a line, so the first window of a step needs
no flags from before it.

Template bytes are consumed in order within a template, and never faster than
bytes are received. Each connection slot therefore has a stream of windows
that follow each other from a start position, and it requests the next one
while the requested end is short of its template position plus the bytes of
its queued and compared segments, whatever the capture fields do. The lane
has at most four requests outstanding and keeps its windows in a pool of 12.
A segment whose connection still has a live slot goes on from that slot's
windows and fetches onward from their end as soon as its first beat is seen.
Any other stream starts from an up-to-date context. Windows carry the lane
number on the broadcast, every lane sees every window, and each takes its
own, in the order of its requests.

``TPL_WRITE`` writes the staged line and flags word in a fetch slot that no
window needs. While every slot is busy it waits for the load timer, which
lets a write take a busy slot at most once in 512 cycles. A window is read
whole, before or after the write.

Capture and events
==================

A capture mark on a template byte opens a field at the first byte that
differs from the marked byte. The field takes a capture slot, a slot holds
up to 16 bytes, and a segment may take at most ``CAPTURE_SLOTS`` slots. An
empty field takes no slot. A closed field leaves as capture words of four
bytes, at most four words per field. Slots are taken and freed in order, and
a slot is freed when the last word of its field's piece enters the event
queue.

A field that is still open when its segment ends leaves its whole groups of
four bytes as partial capture words (type 3). The one to three bytes left
over stay in the context. Unless the field is not captured (capture
overflow), the next segment of the connection takes a slot for the field at
its start and goes on with type 2 words whose part numbers continue. A slot
is never held across segments, so capture overflow is given only when one
segment holds more fields than slots, and no verdict
depends on how connections interleave or on back-pressure. When a word needs
more slots than are free, or the event queue has no room, the lane holds.

Every event word carries its type, connection and step, and a capture word
also its field number, part and byte count. Each word can therefore be read
alone, and the merge interleaves the four lanes one word at a time. Words of
one lane leave in the order of the events that made them.

Case-insensitive header names
=============================

The lanes compare the template lines of header names without regard to the
case of letters. Such a line is marked by bit 50 of its flags word, the
header-name flag, which the engine stores and broadcasts with the rest of the
flags word and the lane keeps in the context. The flag reaches every lane on
``tpl_flags``, so the fold lies in the lane alone. The rule as seen at the
ports is given in *Interface of the response checker*, section
*Case-insensitive header names*.

Only the byte chain's equality takes the flag. Received byte *i* and template
byte *k* of the word must be equal in bits 7:6 and 4:0, and in bit 5 unless
the template byte's line carries the header-name flag and the received byte
is a letter. Two bytes that differ only in bit 5 are both letters or both
not, and the letter test is therefore made on the received byte, which comes
straight from the comparator's word register. The same equality decides a
mismatch under the compare mask and finds the delimiter under a capture
mark. A letter delimiter in a header-name line closes its field in either
case.

Each template byte is compared under the flag of its own line. The template
bytes of one word lie in at most two lines, the line of the template position
and the next one. The comparator holds the flags of every line under its
windows A and B, and the first window of a stream takes the flags of the line
before it from the context, as the compare mask does. Each byte's flag is
selected with the same line split as its mask bit, so every byte finds its
own line's flag where it finds its mask bit.

The compare mask, the capture and end marks, the captured bytes, the events,
the counters and the verdict results keep their meaning. The fold has no
register stage. The equality stays between the comparator's registers and
its output registers, so the fold adds one gate level to the byte-compare
paths and changes no latency, throughput or context loop.

Exact-case control
==================

Software can turn the header-name rule off per lane, for a test profile that
needs exact case or a lane whose fold misbehaves. Each lane has
``COMPARE_CONTROL.EXACT_CASE`` at offset 0x01C, defined in *Interface of the
response checker*, section *Exact-case control*.

The register sits in the lane's register unit. A write to word offset 7
loads it from bit 0 of the write data, taken straight from the
``cfg_req_wdata`` port in the cycle after the request, while the
configuration bus still holds it (section *Top level*, *AXI-to-core
handshake*). The path from the bus's write-data register to ``EXACT_CASE``
is timed in one cycle. The register unit's own reset stage clears the
register. A read of offset 7 returns it in bit 0, and the response to offset
7 is OKAY. The offset decode of the counters leaves out offset 7, so a write
to it clears no counter.

The bit acts on the three line flags that the fold reads (the position's
line, the line after it in A, and B's line). With the bit set, each of them
reads 0 in the fold, every template byte's header-name flag is 0, and the
equality is exact. The line flags themselves, the context and the letter test
are unchanged. The bit gates the line flags in front of the fold's flag
select, without a register stage. A new value therefore acts on the byte
compares from the cycle after the register is written, which is the cycle in
which the lane returns the write's response.

Counters
========

The counters are listed in the register map of *Interface of the response
checker*. The ones whose meaning depends on a point in the pipeline are
counted as follows.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counted when
   * - ``INGRESS_BEATS``
     - a beat enters the spine register
   * - ``EVENT_WORDS``
     - a word transfers on ``ev_``
   * - ``MAX_WINDOW_LATENCY``
     - a window arrives, as *L* from ``tpl_req_valid`` to ``tpl_valid`` at
       the lane's ports
   * - ``MAX_CONTEXT_LOOP``
     - a context becomes visible in its slot, counting from the cycle in
       which the segment's last word is in G and leaving out held cycles
   * - ``WINDOW_WAIT``
     - the byte chain waits for a window, the first segment of a connection
       included
   * - ``VERDICTS_PASS``, ``VERDICTS_FAIL``
     - step advance takes the verdict from its queue
   * - ``TX_REQUESTS``
     - a transmit request transfers on ``tx_``
   * - ``WINDOWS``
     - ``tpl_valid`` is high at the engine

When the block is idle and every queue is empty, the sum of the lanes'
``BEATS`` equals ``INGRESS_BEATS``, the sum of their ``EVENTS`` equals
``EVENT_WORDS``, and the sum of their ``VERDICTS`` equals ``VERDICTS_PASS``
plus ``VERDICTS_FAIL``. ``TX_REQUESTS`` equals the number of start commands
plus the verdicts that did not end their dialog.

At one beat per cycle a 32-bit counter wraps after 2^32 / 850 MHz = 5.05 s,
so a reader that samples more often than that can take differences.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - top input port, south edge
     - 1,176 ps (850 MHz)
     - everything except the AXI4-Lite slave
   * - ``axi_clk``
     - output of the AXI clock gate in the top
     - 2,352 ps (two ``clk`` periods)
     - the AXI4-Lite slave and its own registers

``axi_clk`` is made by an integrated clock gate on ``clk``. Its enable is the
divider register, which toggles on every ``clk`` edge, so the gate passes
every second ``clk`` pulse. The result rises with every second rising edge of
``clk`` and stays high for half a ``clk`` period, a 25% duty cycle. ``clk``
is its master, so the paths between the two domains are ordinary synchronous
paths of one ``clk`` period and need no synchronizer. The constraints declare
``axi_clk`` as a clock generated at the gate's output, and the clock tree
balances its branch against the core branch.

The divider register is itself the ``axi_clk_phase`` output, high in the
``clk`` cycle that ends on an ``axi_clk`` rising edge, so that the AXI master
outside can find the phase. It is cleared in the last cycle of every core
reset and runs freely otherwise, through AXI resets too. The ``axi_clk``
cycle in which a core reset is released can last three ``clk`` cycles
instead of two. At power-up the divider has no defined value until the first
core reset ends.

Both partitions run on ``clk`` alone. There are no asynchronous clocks.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous active-low inputs. Each passes a two-stage synchronizer clocked
by its own domain's clock and then acts synchronously, because ASAP7 has no
scan flip-flop with an asynchronous reset. The port registers clear on the
synchronizer output, so the readies and valids are low from the first cycle
in which the logic behind them is in reset. The rest of the top clears on
one more register, which is also the partitions' ``rst``, and each partition
delays ``rst`` by two further stages before use.

The top keeps the core-in-reset flag. It is set from the core synchronizer
output and cleared only once the partitions' deepest reset stage has
released and every lane has raised ``clear_done``, that is, after the
context clear. While the flag is set, ``seg_ready`` is low, ``STATUS`` bit 0
reads 1, and the AXI slave answers every access to a core-side block with
SLVERR. An access already handed to the core side when the flag is set
completes with SLVERR as well, so the AXI master never waits for a response
that cannot come.

A reset of the AXI domain alone returns the AXI slave to idle with its
readies and valids low, and clears ``SCRATCH``. A core-side access in
progress is carried out on the core side and its response is dropped, and
the slave takes no new core-side access until it has finished. Traffic goes
on. The outcome of each reset alone is given in the reset table of
*Interface of the response checker*, and the handshake under reset in the
section *Top level*.

Both minimum lengths are 8 ``clk`` cycles. An assertion is sampled at a
clock edge of its own domain, so up to one cycle of that clock is lost to
sampling. For ``rst_n`` the 8 cycles leave at least 7 cycles of reset in the
top and as many at the partitions' deepest stage. Every pipeline clears in
one cycle, the divider needs the last one, and the AXI slave sees the
core-in-reset flag within two ``clk`` cycles, while the core side is still in
reset. For ``axi_rst_n`` the input is sampled only at ``axi_clk`` edges,
every second ``clk`` edge, so the 8 cycles are 4 ``axi_clk`` cycles, and at
least three of them sample the reset low. No handshake has to drain during a
reset. ``clk`` must run throughout both resets, and the first ``axi_rst_n``
after power-up must end at least 8 ``clk`` cycles after the first ``rst_n``
has ended, so that ``axi_clk`` runs when the AXI reset is released.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - Clock gates
   * - ``func``
     - 0
     - 1,176 ps
     - enabled by their functional enables
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - every gate, the AXI clock gate included, passes the clock through its
       test enable

In ``shift`` the AXI clock gate passes every ``clk`` pulse, so every chain
shifts at 100 MHz, and the SRAM wrappers hold their chip enables low. The
ports have 4 ns outside in ``shift``. Every flip-flop is a scan flip-flop.
The twelve chains, two for each partition instance and two for the top, come
out on ``scan_in`` and ``scan_out`` as the interface lists them, and no chain
ends on the first stage of a synchronizer. The chains are stitched by
location in the layout.

Sizes and margins
=================

Throughput
----------

One 256-bit beat per cycle at 850 MHz is 256 x 0.85 = 217.6 Gb/s at
ingress. A lane passes one 64-bit word per cycle, 54.4 Gb/s, and spends four
cycles on a beat. With traffic spread over the four lanes each lane takes one
beat every four cycles on average, and the four lanes together match the
ingress. A full 64-byte segment takes eight cycles in its lane.

At most one response ends in a segment, because bytes after a response's end
are unexpected. A lane therefore makes at most one verdict every four cycles
at full rate, and the four lanes at most one per cycle, which is the rate at
which step advance takes verdicts and ``tx_`` takes requests.

Window rate
-----------

The byte chain consumes at most 8 template bytes per cycle, and fewer while a
capture field holds the template position. A 32-byte window therefore lasts
at least four cycles in its lane, and a 64-byte segment never needs more than
two new windows, or three windows in all when it starts inside a kept one.
Four lanes at full rate need at most one window per cycle. That is exactly
the broadcast's rate and the flags SRAM's rate at one read per window, which
is why a window may never need a second flags read and why a template write
must borrow a fetch slot.

Outstanding windows
-------------------

A pool entry is reserved from the cycle before its request is on
``tpl_req_valid`` to the cycle after its window is on ``tpl_valid``, which is
*L* + 2 cycles. Four outstanding requests then deliver one window every
(*L* + 2) / 4 cycles, and a lane at full rate needs one every four cycles,
so *L* may be at most 14 cycles. The engine gives *L* = 7 without contention
and at most 10 when all four lanes request in the same cycle, 4 to 7 cycles
inside that bound. Note that the latency limit with the round-robin wait,
12 + 3 = 15 cycles, lies beyond the bound, so full rate rests on the engine's
latency as built and not on the limit alone.

Ingress buffer depth
--------------------

A segment's fetch starts when its first beat is looked up, and its first
window must be in the lane when its first word reaches the byte chain. On a
miss that happens 8 + *L* cycles after the first beat is in the lane's port
register. The lookahead must hold for any *L* within the latency limit and
the round-robin wait, *L* ≤ 12 + 3 = 15 cycles, so it is

   8 + 15 = 23 cycles.

Every beat ahead of the segment holds the gearbox for four cycles, so
⌈23 / 4⌉ = 6 beats must be waiting ahead of it. At full rate a lane receives
one beat and drains one every four cycles, so the buffer settles at about six
beats when a new one arrives, and ``in_ready`` must still be high then.
``in_ready`` is registered and promises room for four more beats: the beat in
the lane's port register and the beats forwarded while the top's registered
copy of ``in_ready`` is still high, the last arriving two cycles after it.
The depth is therefore

   D = 6 + 4 = 10 beats,

which is the depth as built. A shallower buffer fills while the byte chain
waits for a window, the lane holds ``in_ready`` low, and the whole block
loses ingress rate (about 0.89 beat per cycle, 194 Gb/s, with a four-beat
buffer). A segment whose connection has a live slot needs less lookahead,
because no SRAM read is made and its kept windows are already in the lane.

Template-line latency across the L
----------------------------------

The limit is 12 cycles from a lane's request to the window arriving at that
lane, without contention. The request goes from the lane's output register
to the engine's input register without a top register, and the window
returns on the 320-bit broadcast (256 data bits and 64 flag bits, with a
valid and the lane number, 323 wires), which must reach lanes in both arms
of the L. The engine's spine edge faces the lower spine, where the
broadcast register stands. From there the broadcast runs east across the
lower spine to lanes 2 and 3 and north through the upper spine to lanes 0 and
1, so the spine carries it round the corner and no partition is crossed. The
register stands against the upper half of the engine's spine edge, and the
farthest lane pins, those of lane 1, are about 335 um from it.

Counted by register, the request spends one cycle in the lane's output
register, five in the engine (input register, queue, memory control, SRAM
output, line registers) and one in the engine's broadcast register, then one
in the top's broadcast register, and the window is in the lane's input
register 8 cycles after the request left the lane. The section *Script
engine* gives the table. Each cycle in which other lanes or the lane's own
earlier requests are served first adds one, so with one request from every
lane in the same cycle the last window arrives after 11. The 4 cycles left
of the limit would take a second broadcast register in the spine, should the
far lane pins not be reached in one cycle.

Context loop
------------

The limit is 6 cycles from a segment's last word leaving the gearbox to its
updated context being visible to the next segment of the connection. A lane
without slots would read the context from the SRAM at most three cycles
before a segment's first word. Take a segment whose first word is compared
in cycle *f*. The segment before it in the lane ended in *f* − 1 at the
latest, and since segments are at least four cycles long, the one before
that ended in *f* − 5 at the latest and was visible only by *f* + 1, after
the read. Any earlier segment ended by *f* − 9 and was visible by *f* − 3.
Such a read therefore meets up to two unresolved segments, a next step
arriving from the engine adds a third live copy, and a hold stretches every
interval. The lane keeps every live context in a slot instead: a connection
has at most one slot, the SRAM is read only when no slot holds the
connection and no write of it is queued, and the next segment reads the
slot. The context is visible in the slot 4 cycles after the segment's last
word is in G, 2 cycles inside the limit. Held cycles stop the next segment
as well and are not counted.

The context clear writes one row of both banks per cycle and takes 256
cycles from the release of the lane's reset. With the reset stages in front
of it, the core-in-reset flag clears about 260 cycles after ``rst_n`` is
released.

Template loading
----------------

A pending line write takes a busy fetch slot at most once every 512 cycles.
The cost to the ingress is at most 1 / 512 = 0.195%, which leaves
217.6 x 511 / 512 = 217.2 Gb/s while loading runs, above the 217 Gb/s that
the workload must show. With the engine's register stages before and after
the write, the response of ``TPL_WRITE`` comes at most 515 cycles after the
request, within the 520 cycles of the register map.

Event rate
----------

The event output carries one 64-bit word per cycle for the whole block. A
lane can send one word per cycle while it has credit, which the top gives
while its eight-word queue for the lane has room for four more words. At full
ingress each lane takes one beat every four cycles, so the full rate is kept
while the lanes make at most one event word per beat on average, two per full
segment. A response with a verdict and one field of up to 4 bytes per segment
stays within that. Denser capture slows the ingress through back-pressure and
never changes a verdict.

Ingress fan-out
---------------

The spine register drives 256 data bits and 32 sideband bits to four lanes,
4 x 288 = 1,152 lane input pins from the inner corner of the notch. Every
lane instance has the same abstract and the same port budgets, whatever its
place in the L, so the top's buffering of this bus must bring every lane's
copy within the one input budget that the lanes share.

I/O budgets
-----------

The core period is 1,176 ps and the AXI period 2,353 ps, and 35 ps of setup
uncertainty is taken from each. What is left inside the block is the period
less the outside delay and the uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
     - Path inside
   * - ``seg_`` inputs
     - 1,176
     - 530
     - 611
     - port to the ingress register at the inner corner
   * - ``seg_ready``
     - 1,176
     - 530
     - 611
     - ``seg_ready`` register in the lower spine to the notch edge
   * - ``ev_``
     - 1,176
     - 640
     - 501
     - output register of the event merge to the south edge, ``ev_ready``
       into registers only
   * - ``tx_``
     - 1,176
     - 470
     - 671
     - engine output register through buffers in the west region, and
       ``tx_ready`` to the enable of that register
   * - ``s_axi_``
     - 2,353
     - 1,060
     - 1,258
     - AXI slave registers to the south edge
   * - ``axi_clk_phase``
     - 1,176
     - 588
     - 553
     - divider register to the south edge

A path from a ``seg_`` input to ``seg_ready`` would have
1,176 − 530 − 530 − 35 = 81 ps, too little for the lane decode and its
buffers, so no top input reaches a top output without a register and
``seg_ready`` is a register. The offered beat's lane decode feeds that
register and has the 611 ps of an input path. Each partition port is a register and a wire on each side, and its
budget is derived in *Port budgets*.

Static IR drop
--------------

The limit is 2.5% per rail from the bumps to any cell. A cell in a partition
sees the drop of the top's grid from the bumps to the partition's M6 straps
plus the drop of the partition's own grid from there to the cell, so the
limit is shared: 1.5% for the top and 1.0% inside each partition. The top
takes the larger share because its grid carries the current of all five
partition instances from the bump sites on M9 through M8 and M7, while each
partition carries only its own current over short paths from its M6 straps.
For the analysis each ``fakeram_256x128`` draws 2 mW and every other macro
1.2 mW, so the SRAMs draw 4 mW in each lane, 8.4 mW in the engine and
24.4 mW in the block. The bump pitch that follows is derived in the section
*Floorplan*. The power of the standard cells comes from the workload run's
activity and is open.

Utilization and threshold voltages
----------------------------------

The partitions start at 54% utilization for the lane and 52% for the engine.
The lane keeps room for the spare-cell groups beside the byte chain, and the
engine keeps room around its seven macros and for the 323-wire broadcast
that leaves its spine edge. The partition outlines follow from the measured
cell and memory areas at these utilizations, the top outline follows from
the partition outlines, and all are fixed at RTL freeze.

A partition's core is its standard-cell area, grown by the scan flip-flops
that replace the plain ones, plus its memories and taps, divided by the
starting utilization. The lane then needs 19,768 um2 of core and the engine
19,268 um2 (section *Floorplan*, *Outline derivation*). The lane sets the
size of the L, and the quarter below lanes 0 and 1 is about twice the
engine's outline. The engine is therefore sized at its own starting
utilization and stands at the inner corner of that quarter, and the rest of
the quarter is the west region of the top (section *Floorplan*, *Change from
the first floorplan*).

SLVT cells are at most 35% of the cells of every level, and LVT is
unrestricted. SLVT cells are used only where timing needs them. The byte
chain's compare paths keep setup slack for the fold's gate level, so that
the fold does not push the share up.

Floorplan overview
==================

The outline of the top is an L. The MAC/PCS hard macro of the port sits in
the notch at the northeast corner, a quarter of the bounding box, and the
notch holds none of the block's cells, wires or grid. Lanes 0 and 1 are
stacked in the northwest arm with their spine edge east. Lanes 2 and 3 are
stacked in the southeast arm, mirrored so that their spine edge faces west.
The engine stands at the inner corner of the southwest quarter, with its
spine edge east against the lower spine and its north edge 2.16 um under
lane 0. The rest of that quarter, west of the engine and under it, is the
west region of the top, which holds the ``tx_`` port buffers and reaches the
west die edge.

The spine is the top's logic region and routing corridor. It runs from the
south edge up between the engine and lanes 2 and 3, and on between lanes 0
and 1 and the notch. It holds the ingress register at the inner corner, the
spine registers of the ingress bus and the broadcast, the event merge, the
configuration bus, the AXI block at the south edge, and the clock trunk. The
ingress pins lie on the notch's west and south edges near the inner corner.
The event output, the AXI4-Lite port, the clock, resets and scan lie on the
south edge, and the transmit requests on the west edge. Every top port lies
on the edge of a top region. Plain channels between partitions are at most
12 um.

The partitions route on M2 to M6 and the top on M2 to M7. M8 and M9 carry
the top's power mesh, fed at flip-chip bump sites on M9 and joined to the
partitions' M6 straps through M7.

.. include:: floorplan.rst
