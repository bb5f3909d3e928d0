Top level
=========

The top level (``response_checker``) connects the four lanes and the script
engine, and holds the logic that sits between them and the block's ports:
the ingress register and the ingress bus to the lanes, the event merge, the
register stage of the template broadcast, the AXI4-Lite slave with its
configuration bus, the AXI clock and the reset synchronizers. All of it lies
in the spine and at the south edge. The ``tx_`` port buffers lie in the west
region, the top region west of the engine and under it, which reaches the
west die edge.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
   * - ``response_checker``
     - ports, partition instances, template broadcast register, scan wiring
   * - ``top_ingress``
     - ingress register, ``seg_ready``, ingress bus register in the spine
   * - ``top_event_merge``
     - round-robin merge of the lanes' event queues into ``ev_``
   * - ``top_event_queue``
     - one lane's event queue and its ``ev_ready`` register
   * - ``top_skid``
     - two-entry output register of ``ev_``
   * - ``top_axi_slave``
     - AXI4-Lite slave, ``ID``, ``STATUS`` and ``SCRATCH``
   * - ``top_config_bus``
     - core side of the AXI handshake, configuration requests to the blocks
   * - ``top_registers``
     - ``INGRESS_BEATS`` and ``EVENT_WORDS``
   * - ``top_counter``
     - 32-bit counter of two 16-bit halves
   * - ``top_axi_clock``
     - clock divider, AXI clock gate, ``axi_clk_phase``
   * - ``top_reset``
     - reset synchronizers and the core-in-reset flag

Every top output is driven by a register of the top, except ``tx_valid``
and ``tx_data``, which come from the engine's registers through top buffers.
No path runs from a top input to a top output without a register. The
partition ports are connected straight through, except the template
broadcast and the ingress bus, which each pass one register in the spine,
the lanes' event ports, which end at the event queues, and ``lane_id``,
which the top ties to each lane's instance number (``u_lane_0`` gets 0,
``u_lane_3`` gets 3) with tie cells of its own. The scan ports of
the partitions are wired to the top scan ports as the interface gives.
``scan_out[1:0]``, the top's own chains, is driven low in the RTL and
stitched in the layout.
``scan_en`` goes to every partition and to the test enable of the AXI clock
gate.

Segment ingress
---------------

A beat taken on ``seg_`` is held in the ingress register at the inner corner
of the notch. Its lane is decoded from connection bits 1:0 when it is taken
and kept as a one-hot field, so an empty register is one with no lane bit
set. From the ingress register the beat moves to the spine register, which
drives the 289-bit ingress bus of all four lanes: ``in_data``, ``in_side``
and one ``in_valid`` for each lane.

The lanes' ``in_ready`` enter only registers of the top. A copy of each is
registered in the spine, and the held beat moves on at the end of a cycle in
which that copy is high for its lane. Hence a lane's ``in_valid`` is high in
cycle *t* + 2 only if its ``in_ready`` was high in cycle *t*, and at most two
beats reach a lane after its ``in_ready`` falls. The lane's promise of room
for four more beats covers these two and the beat in its own input
register.

``seg_ready`` is a register. At the end of each cycle it is set for the next
cycle when the core-in-reset flag will then be clear and the ingress register
will then be empty or hold a beat whose lane's ``in_ready`` is high in the
present cycle. That is exactly the condition under which the beat moves on
in the next cycle, because the registered copy of ``in_ready`` holds the
present value then. The register's inputs are ``seg_valid``, ``seg_side``
bits 1:0, the lanes' ``in_ready`` and the top's own registers. The beat on
offer enters it only through the decode of its lane, which the ingress
register needs in any case. The ingress data registers load in every cycle in
which ``seg_ready`` is high, so ``seg_valid`` drives only the lane field and
``seg_ready``.

.. list-table:: Ingress timing
   :header-rows: 1

   * - Cycle
     - Event
   * - *t*
     - ``seg_valid`` and ``seg_ready`` high, the beat is taken
   * - *t* + 1
     - beat in the ingress register, which it leaves if its lane's
       ``in_ready`` was high in cycle *t*
   * - *t* + 2
     - ``in_valid`` of the lane high, at the earliest
   * - *t* + 3
     - beat in the lane's input register

When consecutive beats go to different lanes, or to a lane whose ``in_ready``
stays high, the ingress register empties every cycle, ``seg_ready`` stays
high and the block takes one beat per cycle. A beat held for a lane whose
``in_ready`` is low keeps ``seg_ready`` low until the cycle after that
``in_ready`` rises.

Event merge
-----------

Each lane's event words go into a queue of its own in the lower spine, eight
words deep. The lane's ``ev_`` port has no handshake on the word itself, and
a word is written into the queue in every cycle in which the lane's
``ev_valid`` is high. The lane sends words only while it sees ``ev_ready``
high, which the top drives from a register of the queue. The lane registers
``ev_ready`` at its input and sends the word from its output register, so a
word can arrive up to two cycles after the cycle of ``ev_ready`` that allowed
it.

.. list-table:: Credit timing
   :header-rows: 1

   * - Cycle
     - Event
   * - *t*
     - the queue's ``ev_ready`` register is high
   * - *t* + 1
     - the lane's input register holds it
   * - *t* + 2
     - the lane's output register holds the word that this ``ev_ready``
       allowed, with ``ev_valid`` high. The word is written into the queue
       at the end of the cycle

The ``ev_ready`` register is set for the next cycle when the queue has room
for at least four more words beyond those that may be in flight. The words
counted are those in the queue, the word arriving in the present cycle, and
one word for each of the two ``ev_ready`` cycles still in the pipeline, the
one in the top's register and the one in the lane's input register. A word
leaving the queue in the same cycle is not counted, which keeps the path to
the register short. With eight entries the register is high while that sum
is at most four. One lane alone can send a word every cycle, because its
queue then holds one word, one arrives and two ready cycles are in flight,
which makes four. The four words of room leave three words of margin beyond
one word for each ``ev_ready`` cycle, and the RTL asserts that no word is
written into a full queue.

An arbiter takes one word per cycle from the queues, round-robin starting
after the lane served last, whenever the output stage can take a word. The
words of one lane keep their order. While any queue holds a word and the
host keeps ``ev_ready`` high, ``ev_`` carries one word every cycle. A word
that a lane sends in cycle *t* is on ``ev_`` from cycle *t* + 2 when the
output is moving.

The output stage holds two words: the output register, which drives
``ev_valid`` and ``ev_data``, and a spare register. Its ready toward the
arbiter is a register that is high when the spare will be empty. The output
register loads when the host's ``ev_ready`` is high or the register is
empty, and takes the spare word if there is one, otherwise the arbiter's
word. The spare register loads every word that the arbiter gives, and is
marked as holding it only when the output register did not move on. The
host's ``ev_ready`` therefore enters only the output valid, the enable of the
output data, the spare valid, the arbiter ready and the register that counts
transfers, each through a few gates.

Template broadcast and transmit requests
----------------------------------------

The engine's ``tpl_valid``, ``tpl_lane``, ``tpl_data`` and ``tpl_flags`` pass
one register in the lower spine and then go to all four lanes. The register
adds one cycle to the window latency. ``tpl_valid`` is cleared by the core
reset.

The engine's ``tx_`` port is connected to the top ports through buffers in
the west region, with no register. The engine answers a start command only
after its transmit request has transferred at the port, and a top register
would let the answer come while the request still waited in the top.
``tx_valid`` therefore follows the engine's reset, as given in the reset
timing table.

Register access
---------------

The AXI4-Lite slave runs on ``axi_clk`` and decodes the address of each
access itself. Address bits 1:0 are ignored. The blocks cover these ranges:

.. list-table:: Address ranges
   :header-rows: 1

   * - Range
     - Block
     - Side
   * - 0x0000 to 0x00FF
     - top registers
     - AXI
   * - 0x0100 to 0x01FF
     - top counters
     - core
   * - 0x1000 to 0x1FFF
     - script engine
     - core
   * - 0x2000 to 0x5FFF
     - lanes 0 to 3, 0x1000 each
     - core
   * - 0x0200 to 0x0FFF, 0x6000 to 0xFFFF
     - none, DECERR
     -

The write address, write data and read address are each taken into a
register of their own when the register is empty, so their readies are high
whenever it is. A write starts once its address and data are both held. When
a write and a read are both held, the write starts first. The next access
starts after the response of the last has transferred on ``b`` or ``r``.

An access is answered by the first case of the table below that applies.
Error responses of reads return 0.

.. list-table:: Outcome of an access
   :header-rows: 1

   * - Case
     - Response
   * - address in no block
     - DECERR
   * - write with ``s_axi_wstrb`` not 4'b1111
     - SLVERR
   * - top register block
     - ``ID``, ``STATUS`` and ``SCRATCH`` answered at the first ``axi_clk``
       edge at which the access is held, other offsets SLVERR
   * - core side, core-in-reset flag set
     - SLVERR
   * - core side
     - handed to the core side, SLVERR if the block answers with an error

``INGRESS_BEATS`` counts beats as they enter the spine register, so a beat
that a core reset drops before that is not counted. ``EVENT_WORDS`` counts
transfers on ``ev_`` one cycle after they happen, from a register of the
handshake. A write to either counter clears that counter. Each counter is
made of two 16-bit halves, and the upper half counts when the lower half is
all ones, so that no carry runs through 32 bits in one cycle.

AXI-to-core handshake
~~~~~~~~~~~~~~~~~~~~~

``axi_clk`` is ``clk`` divided by two and its edges are ``clk`` edges, so the
handshake needs no synchronizer. It uses four-phase signalling with one
request from the AXI side and two flags from the core side.

.. list-table:: Handshake signals
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``request``
     - ``axi_clk``
     - a core-side access is waiting, with its address and write data held
       in the input registers
   * - ``active``
     - ``clk``
     - the core side has taken a request and has not yet seen it dropped
   * - ``acknowledge``
     - ``clk``
     - the block's response is held with its error bit and read data

In the table, *A* is the ``axi_clk`` edge at which the slave raises
``request``, and the other edges are ``clk`` rising edges counted from it.
*R* is the edge at which the addressed block's ``cfg_rsp_valid`` is first
seen, and *B* is the first ``axi_clk`` edge after *R*.

.. list-table:: A core-side access
   :header-rows: 1

   * - Edge
     - Action
   * - *A*
     - the slave finds a core-side address, the core-in-reset flag low and
       ``active`` low, and raises ``request``
   * - *A* + 1
     - the configuration bus sees ``request``, raises ``active`` and the
       block's ``cfg_req_valid`` for one cycle, and latches the word offset
       (byte address bits 11:2), the write bit and the write data
   * - *A* + 2
     - the block registers the request (the top counters answer here)
   * - *R*
     - the configuration bus holds the response and raises ``acknowledge``
   * - *B*
     - the slave takes the response into ``s_axi_bresp`` or ``s_axi_rresp``
       and ``s_axi_rdata``, raises ``s_axi_bvalid`` or ``s_axi_rvalid`` and
       drops ``request``
   * - *B* + 1
     - the configuration bus sees ``request`` low and drops ``active`` and
       ``acknowledge``
   * - *B* + 2
     - the earliest edge at which the response transfers on ``b`` or ``r``
   * - *B* + 4
     - the earliest ``axi_clk`` edge at which the next core-side access can
       be raised

The configuration bus takes a new access only while ``request`` is high and
``active`` is low, and never while the core-in-reset flag is set. A read of a
top counter has *R* = *A* + 3 and *B* = *A* + 4, so ``s_axi_rvalid`` rises at
the third ``axi_clk`` edge after the one at which the read address
transferred.

The write data on ``cfg_req_wdata`` is loaded only at *A* + 1 and is not
loaded again until the access has ended, so it holds in the cycle after
``cfg_req_valid``. Each lane takes bit 0 for ``COMPARE_CONTROL`` in that
cycle. ``make wdata-hold-proof`` proves the hold on ``top_config_bus``.

The outcome under reset depends only on the edge at which the reset reaches
the handshake:

.. list-table:: Handshake under reset
   :header-rows: 1

   * - Reset and when it acts
     - Outcome
   * - core-in-reset flag high at *A*
     - SLVERR at *A*, nothing reaches the core side
   * - flag first high at an ``axi_clk`` edge after *A*, up to *B*
     - SLVERR at that edge, ``request`` dropped. The flag takes priority over
       ``acknowledge`` at the same edge. The core side is reset one cycle
       after the flag rises.
   * - flag first high after *B*
     - the block's response, already given
   * - AXI reset acting at any edge from *A* + 2
     - ``request`` is cleared, the access is carried out on the core side and
       its response is dropped. Because the slave takes no new core-side
       access while ``active`` is high, the next one starts only after this
       one has finished on the core side.

Every request that the slave raises is seen by the configuration bus at
*A* + 1, because the AXI reset acts at an ``axi_clk`` edge, and the first one
after *A* is *A* + 2. SLVERR for a write stranded by a core reset does not
say whether the write took effect: a template or step write may have reached
its memory, which the core reset does not clear.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass two flip-flops of their own domain,
``sync_cell`` instances, and then act synchronously. Neither domain has a
flip-flop with an asynchronous reset. Each synchronizer output is registered
once more. The output registers of the ports clear on the synchronizer
output, and the rest of the logic on the register after it, so the port
readies and valids are already low in the first cycle in which the logic
behind them is in reset. The partitions get that register as their ``rst``
and delay it by two further stages.

The core-in-reset flag is set from the core synchronizer output. It is
cleared once the partitions' ``rst`` has been low for three cycles, so that
the deepest reset stage of every partition has released, and every lane's
``clear_done`` is high. While the flag is set, ``seg_ready`` is low and the
slave gives SLVERR to every core-side access. ``STATUS`` bit 0 shows the
flag.

.. list-table:: Reset timing
   :header-rows: 1

   * - Edge
     - Core reset (``clk`` edges)
     - AXI reset (``axi_clk`` edges)
   * - *E*
     - first edge at which ``rst_n`` is sampled low
     - first edge at which ``axi_rst_n`` is sampled low
   * - *E* + 2
     - flag set, core reset active. ``seg_ready``, ``ev_valid`` and the
       lanes' ``ev_ready`` are low from here
     - slave in reset. Every ``s_axi_*ready`` and ``s_axi_*valid`` is low
       from here
   * - *E* + 4
     - the partitions' deepest reset stage is active
     -
   * - *E* + 5
     - ``tx_valid`` is low from here
     -
   * - *F*
     - first edge at which ``rst_n`` is sampled high
     - first edge at which ``axi_rst_n`` is sampled high
   * - *F* + 2
     - core reset released. ``axi_clk_phase`` is low in the cycle that
       follows
     - slave out of reset. The readies are high in the cycle that follows, and
       an access can transfer at *F* + 3
   * - *F* + 4
     - the partitions' deepest reset stage is released
     -
   * - *F* + 6
     - earliest edge at which the flag clears, if every ``clear_done`` is high.
       With the lanes' context clear the flag stays set for about 260 cycles
     -

A core reset alone resets the ingress, the event merge, the broadcast
register, the configuration bus, the counters and both partitions. Beats and
event words that are in the top when the reset acts are dropped. The AXI
slave, ``SCRATCH`` and ``axi_clk`` keep running.

An AXI reset alone resets the slave, its input registers, its response
registers and ``SCRATCH``. The configuration bus finishes the access it has
taken, as the handshake table says. Traffic is not affected.

Both resets must be asserted for at least 8 ``clk`` cycles. A core reset of
that length keeps the top's core logic in reset for at least 7 cycles and the
partitions' deepest stage for as many. The slave sees the flag at most two
``clk`` cycles after it rises and drops a pending ``request`` while the core
side is still in reset, so the configuration bus never takes a request that
predates the reset. An AXI reset of 8 ``clk`` cycles is sampled low at three
``axi_clk`` edges at least, which keeps the slave in reset for three
``axi_clk`` cycles or more.

AXI clock
---------

A divider register toggles on every ``clk`` edge and drives the enable of the
AXI clock gate, an integrated clock gate behind the ``clock_gate`` wrapper.
The gate passes the ``clk`` pulse that follows each cycle in which the
divider is high, so ``axi_clk`` rises on every second ``clk`` edge and is
high for half a ``clk`` period. The divider register is itself the
``axi_clk_phase`` output, which is therefore high in exactly the ``clk``
cycles that end on an ``axi_clk`` rising edge. In ``shift`` the gate's test
enable, ``scan_en``, opens it on every edge.

The divider is cleared only in the last cycle of a core reset and runs
through both resets otherwise, so an AXI reset during a core reset still
reaches the slave. After every core reset ``axi_clk`` rises at the second
``clk`` edge after the release (*F* + 4 in the reset table) and at every
second edge from then on. The ``axi_clk`` cycle that contains the release can
last three ``clk`` cycles instead of two, and the paths between the domains
do not depend on the length of an ``axi_clk`` cycle.

At power-up the divider has no defined value until the first core reset ends,
and in a four-state simulation ``axi_clk`` is unknown until then. The first
``axi_rst_n`` must therefore end at least 8 ``clk`` cycles after the first
``rst_n`` has ended.

Assertions
----------

The RTL checks these invariants at every clock edge. They are written as
clocked immediate assertions, because the elaboration used for synthesis does
not accept implication in a concurrent assertion, and Verilator does not
accept a concurrent assertion inside a procedure. A reset that is still
unknown skips the checks that depend on it.

.. list-table::
   :header-rows: 1

   * - Module
     - Invariant
   * - ``response_checker``
     - ``seg_ready`` low while the core-in-reset flag is set, ``ev_valid``
       low while the core is in reset
   * - ``top_axi_slave``
     - no ready or valid on ``s_axi_`` in reset, at most one response
       pending, none while a request is with the core side
   * - ``top_config_bus``
     - at most one ``cfg_req_valid`` high, none while a response is held
   * - ``top_event_merge``
     - no lane sees ``ev_ready`` in reset
   * - ``top_event_queue``
     - no word written into a full queue, none read from an empty one
   * - ``top_skid``
     - arbiter ready low while the spare register holds a word
   * - ``top_ingress``
     - at most one lane bit in the ingress register, no beat taken while a
       held beat stays
   * - ``top_axi_clock``
     - ``axi_clk_phase`` high before every ``axi_clk`` rising edge

Limitations
-----------

The four event queues hold 2,048 of the top's 3,482 registers, and bring
the top to about 11,100 cells in synthesis against the 9,000 planned.

The invariant assertions of the top are checked in every cycle out of reset.
From a random two-state start they can fail at the first edges, before the
resets have been clocked through, because no register of the design can tell
that state from one left by a reset.

One tie cell of each value drives the ``lane_id`` pins of all four lanes in
the synthesized netlist. The layout has to give each lane tie cells of its
own near its spine edge.

Until the first core reset ends, the phase of ``axi_clk`` is undefined. The
power-up order in the section on the AXI clock covers this.
