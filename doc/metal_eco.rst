Metal-only ECO
==============

The flow of this chapter ran at commit f5c9e9a. The lane's RTL now carries
``COMPARE_CONTROL``, and the lane is laid out with it in one run from that
RTL. The patches in ``eco/metal/``, the flow ``flow/check_lane_metal_eco``,
``tools/metal_eco.mk``, the sign-off configurations ``check_lane_metal_eco``
and ``response_checker_metal_eco`` and the constraints
``constraints/response_checker_metal_eco.sdc`` and
``constraints/response_checker_metal_eco_flat.sdc`` stay in the tree,
outside the build and CI. The top of the one design times the lanes'
``cfg_req_wdata[0]`` pins in one cycle and reads neither constraint file.
The chapter keeps the method and its figures as they were at that commit.

The metal-only ECO gives each check lane the register ``COMPARE_CONTROL``
at offset 0x01C, whose bit ``EXACT_CASE`` turns the header-name fold off in
that lane. The register and its effect are defined in *Interface of the
response checker*, section *Exact-case control*, and in the specification's
section of the same name. The change is built on the routed
lane of the header-name ECO, whose base layers are taken as final. It uses
only the spare cells that the frozen lane placed for a late change, and only
metal and via layers change. The script engine, the top's layout and the
lane's ports, pins, outline and placement stay as they are, and all four lane
instances take the changed lane through its views.

The frozen design and the header-name ECO stay as they are, so that make
still rebuilds both. The metal-only ECO's patches are in ``eco/metal/``, and
make applies them on top of the header-name patches to a copy of its own.

.. list-table:: Patches
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco/metal/compare_control_model.patch``
     - reference model, ``checker_model_pkg``: the register and its effect
       on the byte equality
   * - ``eco/metal/compare_control.patch``
     - ``lane_registers``, ``lane_compare`` and ``check_lane``
   * - ``eco/metal/bench.patch``
     - the directed runs of section *Tests*

What the lane holds
-------------------

The lane's spare cells are four groups of 30 cells, made by
``flow/check_lane/spares.tcl`` after global placement around the
comparator. Every input but a clock is tied low from one tie cell a group,
and the two flip-flops of each group are clocked from a leaf of the ``clk``
tree and stay out of the scan chains. The gates are LVT. A flip-flop is an
RVT SDFHx1, which has only an inverted output and no reset.

.. list-table:: Spare groups in the routed lane of the header-name ECO
   :header-rows: 1

   * - Group
     - Place (um)
     - Cells
   * - 0
     - (59, 64)
     - 4 NAND2, 4 NOR2, 4 INV, 2 each of AND2, OR2, XOR2, XNOR2, AOI22,
       OAI22, AO21, BUF, and 2 SDFHx1
   * - 1
     - (103, 64)
     - the same
   * - 2
     - (59, 99)
     - the same
   * - 3
     - (103, 99)
     - the same

The register unit (``u_registers``) sits in the lane's southeast corner,
about (138, 13), beside the configuration ports on the east edge. The
fold's three line-flag buffers, which the header-name ECO added, sit at
about (64, 86), between groups 0 and 2.

The change
----------

The register needs the register itself, a decode of offset 7 with its write
enable, its reset, and one gate on the D input of each of the two response
registers that the new offset changes. The fold needs one gate on each of its
three line-flag inputs. The lane's write data has no load in the frozen
design. Bit 0 of ``cfg_req_wdata`` enters the register's next-state mux
straight from the port, in the cycle after the request, and the top holds
it for that cycle (section *Timing*).

Offset 7 is decoded from nets that the frozen lane already has. The offset
decode of the counters forms ``known`` from the address registers, and two of
its terms serve the new decode directly: the AND4 of the inverted address bits
9 to 6 (address bits 9:6 are 0) and the OR3 of the inverted bits 2 to 0
(address bits 2:0 are not all 1). The response registers keep their own
logic, and one gate on each D input adds the new offset. The error register
takes the AND of its frozen input (``~reset & ~known``) with "not offset 7",
and bit 0 of the read data takes the OR of its frozen input with
``~reset & ~write & offset 7 & EXACT_CASE``. ``known`` itself is unchanged,
so a write to offset 7 clears no counter.

.. list-table:: Cells of the change
   :header-rows: 1

   * - Cell
     - Group
     - Inputs
     - Output
   * - INV
     - 1
     - ``cfg_req_wdata[0]``
     - ``wdata_n``, the write data inverted
   * - NAND2
     - 1
     - address bits 9:6 are 0 (frozen AND4), ``~request_addr[3]``
     - ``upper_high_n``
   * - NAND2
     - 1
     - ``~request_addr[5]``, ``~request_addr[4]``
     - ``upper_low_n``
   * - OR2
     - 1
     - ``upper_high_n``, ``upper_low_n``
     - ``upper_nonzero``, address bits 9:3 are not 0
   * - NOR2
     - 1
     - ``upper_nonzero``, address bits 2:0 are not 7 (frozen OR3)
     - ``control_select``, offset 7
   * - INV
     - 1
     - ``control_select``
     - ``control_select_n``
   * - OR2
     - 1
     - ``~request``, ``~request_write``
     - ``no_write_request``
   * - NOR2
     - 1
     - ``no_write_request``, ``control_select_n``
     - ``control_write``
   * - INV
     - 1
     - ``control_write``
     - ``control_write_n``
   * - AOI22
     - 1
     - ``control_write`` and ``wdata_n``, ``control_write_n`` and
       ``exact_n_buffered``
     - ``exact_hold``: the write data when written, else the register
   * - AND2
     - 1
     - ``exact_hold``, ``~reset``
     - ``exact_next``
   * - SDFHx1
     - 2
     - D: ``exact_next``
     - ``exact_n``, the register ``EXACT_CASE`` inverted
   * - INV
     - 2
     - ``exact_n``
     - ``exact``, to the three flag gates
   * - BUF, INV
     - 2, 1
     - ``exact_n``
     - ``exact_n_buffered`` and ``exact_buffered``, for group 1
   * - AND2
     - 1
     - the error register's frozen input, ``control_select_n``
     - D of ``cfg_rsp_error``
   * - NAND2
     - 1
     - ``~reset``, ``~request_write``
     - ``read_blocked``
   * - NOR2
     - 1
     - ``read_blocked``, ``control_select_n``
     - ``control_read``
   * - AO21, BUF
     - 1
     - ``control_read`` and ``exact_buffered``, the read-data register's
       frozen input
     - D of ``cfg_rsp_rdata[0]``, buffered for the wire back
   * - AO21
     - 2
     - inverted head flag from its register and ``exact_n``, ``exact``
     - head flag buffer's input
   * - OR2, OR2
     - 2
     - inverted tail and next flags from their registers, ``exact``
     - tail and next flag buffers' inputs

Signals written ``~name`` are the inverted outputs of the frozen registers
``request``, ``request_write``, ``request_addr`` and ``reset`` of
``u_registers``. The fold reads each line flag inverted, so the OR with
``exact`` makes every flag 0 while ``EXACT_CASE`` is 1. The AO21 forms the
same OR as (flag and not ``exact``) or ``exact``. Each gate stands between a
line-flag register and its flag buffer, which keeps its loads, so the buffer
still drives the fold and the gate drives one input. The frozen register
outputs keep their other loads.

.. list-table:: Cells used against the spare groups
   :header-rows: 1

   * - Kind
     - Used in group 1
     - Used in group 2
     - Available in each group
   * - SDFHx1
     - 0
     - 1
     - 2
   * - NAND2
     - 3
     - 0
     - 4
   * - NOR2
     - 3
     - 0
     - 4
   * - INV
     - 4
     - 1
     - 4
   * - AND2
     - 2
     - 0
     - 2
   * - OR2
     - 2
     - 2
     - 2
   * - AOI22
     - 1
     - 0
     - 2
   * - AO21
     - 1
     - 1
     - 2
   * - BUF
     - 1
     - 1
     - 2

The change takes 23 of the 120 spare cells, and groups 0 and 3 are
untouched. Group 1 is the group nearest the register unit, and holds the
decode, the write data, the register's next state and the response gates.
The register ``EXACT_CASE`` and the three flag gates sit in group 2, which
lies beside the head and tail flag registers and the flag buffers.

.. list-table:: Distances of the used groups (Manhattan, centre to centre)
   :header-rows: 1

   * - From
     - To
     - Distance
   * - group 1
     - address and request registers of ``u_registers``
     - 86 um
   * - group 1
     - ``cfg_req_wdata[0]`` pin, east edge at y = 11.5 um
     - 92 um
   * - group 1
     - response registers ``cfg_rsp_error`` and ``cfg_rsp_rdata[0]``
     - 87 um and 92 um
   * - group 1
     - group 2 (``exact_next``, ``exact_n_buffered``)
     - 80 um
   * - group 2
     - head, tail and next flag registers
     - 12 um, 2 um and 25 um
   * - group 2
     - head, tail and next flag buffers
     - 17 um, 19 um and 20 um

Timing
------

The fold's gates sit on the flag paths, which start at the three line-flag
registers and end at the comparator's output registers and clock-gate
enable. These margins were measured on the sign-off netlist and parasitics
of the header-name ECO (``release-1``) at SS, with 5% derating, by the
worst path through each flag buffer:

.. list-table:: Flag paths of the header-name ECO at SS
   :header-rows: 1

   * - Flag
     - Register
     - Slack
   * - head
     - ``u_compare.a_head_flags[50]``
     - +96.3 ps
   * - tail
     - ``u_compare.a_tail_flags[50]``
     - +83.0 ps
   * - next
     - ``u_compare.b_tail_flags[50]``
     - +51.1 ps

A gate between a register and its buffer drives one input, so it costs its
own delay and the detour to group 2. ``EXACT_CASE`` launches from a leaf of
the tree like the flag registers, and its output drives only the inverter,
the buffer and the AO21 beside it, so it reaches the flag gates no later than
the flags. The lane's worst path, from the comparator's offset registers
(+40.4 ps at sign-off), passes none of the new gates.

The register unit's read path runs from the address registers through the
offset decode and the counter select to the response registers. The decode
taps three address outputs and two terms of ``known`` on that path, and bit 0
of the read data takes the detour to group 1 and back. The path had over
300 ps to spare, and the taps and the detour take most of it. A buffer drives
the wire back, and the register reaches group 1 through a buffer, so that no
x1 cell drives both a fold input and a long wire.

Write data first had a port register of its own, a spare flip-flop of group
1 behind a buffer, 92 um from the pin (``metal-eco-1``). The lane met its
port budget with it, but the top missed setup by 36.1 ps on the frozen route
of ``cfg_req_wdata[0]`` to lane 1 (``metal-eco-signoff-1``). That route was
never timed in the frozen top, since the frozen lane gives the pin no load,
and it arrives 168 ps after the lane's clock pin at SS, through eleven
buffers. A flip-flop clocked about 250 ps after the lane's clock pin, with the
pin's slew of 222 ps, needs more than the remaining time for the wire, a
buffer and its own setup of 30 ps to 70 ps, and no spare group lies nearer
the pin. The write data therefore goes straight from the pin through an
inverter to the mux in front of ``EXACT_CASE``, which takes it in the cycle
after the request. The configuration bus loads ``cfg_req_wdata`` only when it
starts a request, which it cannot do while a request is active, and it sets
``active`` on the same edge as ``cfg_req_valid``, so the bit is stable for two
cycles. The top's functional constraints carry this as a two-cycle setup path
to the four lanes' ``cfg_req_wdata[0]`` pins
(``constraints/response_checker_metal_eco.sdc``). ``make wdata-hold-proof``
proves on the bus's RTL that the write data holds in the cycle after every
request to a lane, and shows the proof failing on a copy of the bus that
loads the data while a request is active. The lane's own constraints keep one cycle from the port, which the
path meets. The pin carries the 92 um wire to group 1, about 14 fF against
about 1 fF on every other input, and the top's drivers of it see the new view
in the top's and the flat timing.

.. list-table:: New paths after the layout stage (flow's extraction, ``metal-eco-2``)
   :header-rows: 1

   * - Path
     - Setup at SS, before
     - Setup at SS, after
   * - next flag, ``b_tail_flags[50]`` to the clock-gate enable
     - +41.6 ps
     - +16.1 ps
   * - tail and head flags
     - +68.1 ps and +87.3 ps
     - +56.0 ps and +59.5 ps
   * - ``EXACT_CASE`` through the fold
     - 
     - +67.1 ps
   * - ``cfg_req_wdata[0]`` to ``EXACT_CASE``, port budget
     - 
     - +39.6 ps
   * - ``cfg_rsp_rdata[0]``
     - +357.0 ps
     - +35.2 ps
   * - other read-data bits, through the frozen AND4
     - +321.9 ps
     - +41.8 ps
   * - ``cfg_rsp_error``
     - +826.8 ps
     - +567.0 ps

Hold on every changed path is at least +64.4 ps at FF, and the lane's worst
slew is 292 ps at ``spare_1_NAND2x1_2/A`` against the limit of 320 ps.

A decode at the port was tried too (``metal-eco-trial-port-decode``). It
took the address, valid and write bits from the register inputs to group 3
and registered offset 7 there, so that no net of the read path gained a load.
It missed setup by 72.1 ps at SS, because the port budget counts the input
delay from a register's clock latency and leaves about 120 ps from the pin
to the register, which the 121 um wire and five gate levels exceed.

Reset and the first access
--------------------------

``EXACT_CASE`` loads 0 in every cycle in which the register unit's reset
stage (``u_registers.reset``) is high, so one cycle of it clears the bit, and
the core reset lasts at least 8. A write cannot reach the lane while the
core is in reset or clearing contexts, because the top answers such accesses
itself. The first access after the clear therefore reads 0, and the first
write after it loads the bit. The write data is read from the port only in
the cycle after a request to offset 7, in which the top still drives that
request's data.

Scan
----

The spare flip-flop that the change uses stays outside the scan chains,
as the frozen lane left them, since joining a chain would change the chains'
order and lengths that the scan shift check and the hand-off views record.
In shift and capture modes they follow their functional next state from the
lane's inputs and from shifted registers, so a pattern with one capture cycle
sees it as unknown. ``EXACT_CASE`` can be set to either value in the first
of two capture cycles, to 0 from the scanned reset stage, or by a write held
in the scanned request registers with bit 0 at the lane's input. The fold's flag logic and its compare
gates need a flag of 1, and so ``EXACT_CASE`` at 0, to test most of their
faults. With single-capture patterns those faults are lost, about 200 of the
lane's 49,353 placed cells (0.4%), and two capture cycles recover them. The
faults of the new cells that only the register's next state and the
read-back observe need two. No pattern generation was run.

Layout
------

The layout stage (``flow/check_lane_metal_eco``) opens the routed lane of the
header-name ECO, finds each frozen signal of the change from register names
and the structure around them, and stops if one is not as expected. It
connects the spare cells as above and removes their tie connections. No cell
is added, removed, moved or resized, and the filler cells stay as they are,
which the stage checks cell by cell against the start. make runs it as
``make metal-eco`` (target list in ``tools/README.rst``).

A plain incremental route of the changed nets moved the wires of two other
nets each time, one of them the register unit's clock net. The stage
therefore routes in a session of its own from the edited DEF, in which every
other net is made special with its wires as they are, so the router can only
route around them. The changed nets are routed on M2 to M4 there, and their
routing is spliced into the lane's DEF. ``scripts/wire_changes.py`` then
compares every net's wires, layer by layer, with the start and fails if a
net without a changed pin moved or if a wire was added above M4.

.. list-table:: Wires of the change against the header-name ECO's routed lane (``metal-eco-2``)
   :header-rows: 1

   * - Layers
     - Nets
     - Change
   * - M1 to M4, V1 to V3
     - 39
     - old wires of the changed nets removed and their new routes added
   * - V4, M5
     - 4
     - old wires removed only
   * - V5, M6
     - 1
     - old wires removed only
   * - V6 to M9
     - none
     - unchanged; the lane has no shapes there

M5 and M6 change only where four changed nets lose their old wires: the
read-data register's frozen input and the three line-flag register outputs,
each of which loses a pin and whose old routes ran on M5 and M6. Keeping
those wires would leave them on the pins that the change gives to new nets,
so no layer that the lane uses can be held, and the sign-off configuration
lists none under ``[frozen] layers``. Allowing the new routes up to M6 gave
+16.2 ps on the next flag's path against +18.9 ps on M2 to M4 in ``metal-eco-1``.

The lane's views are written again, and the LEF equals the header-name
ECO's but for the order of its supply pins. The top keeps its database, and
its GDS is merged again with the changed lane.

ECO targets
-----------

The nets whose pins change are the 23 nets that the cells of the change
drive, and 16 frozen nets: the 9 that gain a load (three inverted address
bits, the two decode terms, ``~request``, ``~request_write``, ``~reset`` and
the ``cfg_req_wdata[0]`` port), the two response registers' frozen inputs
and the three line-flag register outputs, whose loads move, and the tie nets
of groups 1 and 2. That is 39 nets. The layout stage routes them with every
other net's wires held, so no neighbour moves.

.. list-table:: ECO targets of the lane (sign-off goals in ``signoff/check_lane_metal_eco.toml``)
   :header-rows: 1

   * - Figure
     - Target
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 39
   * - base layers, placement, ports, pins, pin order, outline, clock tree
     - unchanged from the header-name ECO's routed lane
   * - setup and hold, flat timing included
     - the frozen limits

Tests
-----

The bench patch adds directed phases to the ``captures``, ``axi`` and
``core_reset`` runs of this design's bench, which keeps every run of the
header-name ECO's list and passes them with the bit clear. Each phase checks
the verdict words, the capture words and the lane counters against the
patched model. For a write during a compare the model runs the segment once
for each byte at which the new value could take over, and the bench accepts
the outcomes that the interface allows. On the header-name ECO's RTL the three
runs fail (908, 188 and 57 errors) and the other nine pass. Eleven faults
made by hand in the new logic (write enable stuck or taken on reads, decode
of 6 or 15, no reset, inverted data, an error response at 0x01C, stale read
data, and each line flag ignoring the bit) were each caught, since the
sign-off command's random draw of mutants fell outside the change.

.. list-table:: Directed runs
   :header-rows: 1

   * - Case
     - Expected
   * - a flagged line with case differences, with the bit clear, set and
       clear again
     - pass, mismatch, pass
   * - a line without the flag, with and without case differences, under
       both values
     - as in the frozen design
   * - read-back of ``COMPARE_CONTROL`` after writes of 0x0, 0x1 and
       0xFFFFFFFF
     - 0x0, 0x1 and 0x1: reserved bits read 0
   * - a write in the first cycle that the lane takes requests after its
       reset
     - OKAY, and the value is in force
   * - the lane's reset in mid-traffic with the bit set
     - the bit reads 0 after the reset, and flagged lines fold again
   * - a write while a segment of a flagged line is compared
     - the outcome of *Interface of the response checker*, section
       *Exact-case control*
   * - unused offsets, reads and writes
     - SLVERR, as before
   * - counters cleared by a write, and not by a write to 0x01C
     - as before

The workload must still reach 217 Gb/s at ingress, a template-line latency of
at most 12 cycles and a context loop of at most 6 cycles.

Sign-off
--------

``make signoff`` runs this design's stage last (``make signoff-metal-eco``),
in the same tree as the frozen design and the header-name ECO. Both
configurations include the frozen design's locked limits. The release run
of release 1.1 (``release-1-1``, commit f5c9e9a) ran it from a clean clone,
with the release bars:

.. code-block:: text

   metal eco held nets: 50445, changed nets: 39
   SIGNOFF PASS check_lane_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   wdata-hold-proof: PASS (proved on the bus, reached by a cover, refuted on the faulty copy)

.. list-table:: The metal-only ECO at sign-off (``release-1-1``)
   :header-rows: 1

   * - Figure
     - Metal-only lane
     - Header-name ECO's lane
   * - setup, func, SS
     - +28.7 ps
     - +40.4 ps
   * - hold, FF (func and shift)
     - +7.9 ps
     - +7.9 ps
   * - setup, func, FF; hold, SS
     - +119.5 ps; +17.8 ps
     - +120.4 ps; +17.8 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
   * - nets rerouted
     - 39 (target: at most 39)
     -
   * - base layers, placement, ports, pins, pin order, outline, clock tree
     - 0 changes against the header-name ECO's routed lane
     -
   * - wire length, vias
     - 387,307 um; 575,233
     - 385,955 um; 574,658
   * - power (workload, TT)
     - 13.64 mW
     - 13.63 mW
   * - workload: ingress, template line, context loop
     - 217.69 Gb/s, 9 cycles, 4 cycles
     - the same

The top with the metal-only lane in all four places has +72.2 ps of setup
and +10.2 ps of hold, and 8 exceptions in its functional mode covering 16
endpoints, the lanes' ``cfg_req_wdata[0]`` pins among them. Flat timing
gives +19.3 ps of setup at SS and +7.9 ps of hold at FF, and the scan shift
(2 and 12 chains), four-state (7 and 9 outputs) and target checks pass on
this design.
