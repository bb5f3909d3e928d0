Floorplan
=========

Top level
---------

The top level ``response_checker`` is an L. Its bounding box is 2a wide and
2b tall, and the port's MAC/PCS hard macro sits in the notch at the northeast
corner, x from a to 2a and y from b to 2b, which is exactly a quarter of the
box. The notch is outside the block's die and holds none of its cells, wires
or grid. The four ``check_lane`` instances and the ``script_engine`` are
placed as hardened partitions around a spine of top rows that starts at the
inner corner of the notch. The spine carries the ingress bus, the template
broadcast, the events, the configuration bus and the clock trunk, so that no
bus has to turn the corner of the L. The engine stands at the inner corner of
the lower left quarter, and the rest of that quarter is a top region, the
west region, which holds the transmit port's buffers.

The scripts are in ``flow/response_checker`` and run with
``make place-response_checker`` (``tools/pnr_top.mk``). Every size below is
computed by the scripts from the partitions' abstracts, so a new abstract
moves the outline, the regions and the pins with it.

Change from the first floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan of the specification gives the engine the whole lower
left quarter, less a strip of about 6 um of top rows along the west edge for
the transmit port. That quarter is as tall as two lanes and a channel, and
with the first estimates (a = 125 um, b = 232 um, lanes of 103.68 x
117.72 um) the engine's share, 89 x 232 um, was about its own size. The
partitions, sized again from their synthesized netlists at the starting
utilizations, break that balance. The lane came out at 1.67 times its planned
area, which grows the quarter with it, while the engine kept its planned
size:

.. list-table:: Partition outlines (um)
   :header-rows: 1

   * - Partition
     - First estimate
     - ``top-standin-place-5``
     - Now
     - Area now (um2)
   * - check lane
     - 103.68 x 117.72
     - 147.744 x 144.72
     - 142.992 x 142.56
     - 20,385
   * - script engine
     - 89 x 232 (its region)
     - 141.696 x 298.08 (its region)
     - 81.648 x 244.08
     - 19,928

The quarter under lanes 0 and 1 is now 142.992 x 295.92 um (42,314 um2), and
the engine needs 47% of it. Stretched over the quarter, as in
``top-standin-place-5``, the engine ran at 24.9% where it should start at
52%, and its spine edge reached down to the south edge, far from the lanes
that its broadcast serves.

The engine therefore stands at the inner corner of the quarter. Its east
edge, the spine edge, lies on the lower spine's west side, and its north edge
is 2.16 um under lane 0, so its spine edge is as close to the inner corner as
the row grid allows. The 320-bit broadcast leaves the upper part of that edge
and reaches lanes 0 and 1 up the upper spine and lanes 2 and 3 across the
lower spine. The engine's transmit pins stay on its west edge. The part of
the quarter west of the engine and under it becomes the west region, a top
region whose west edge carries the ``tx_`` ports. It holds their buffers and
those of the scan ports of lanes 0 and 1 and of the engine, and is otherwise
empty rows with taps, which the routing stage fills with filler cells. The
utilization of the L falls accordingly (see Regions). Everything else of the
first floorplan stands: the notch is empty, lanes 0 and 1 are N on the upper
left with their spine edge east, lanes 2 and 3 are FN on the lower right with
their spine edge west, the ingress enters on the notch's edges near the inner
corner, the events, register block, clock, resets and scan enter on the south
edge, the signals route on M2 to M7 and the power on M8 and M9 with bump
sites, and every channel is at most 12 um.

The earlier layout also needed a feed channel of top wires between the
engine and lane 0 to bring the clock and the scan to the west strip. The
west region reaches the lower spine under the engine, so that channel is
gone.

This is a change of the specification's first floorplan, and it is open to
the same review as the plan. The figures that it moves are the outline and
regions below, the transmit wire of 61 um across the west region, and the
slack of the broadcast and of the scan ports at placement
(``runs/top-standin-place-7.rst`` and ``runs/top-place-1.rst``).

Outline
~~~~~~~

The outline follows from the partition outlines, which are derived from the
measured cell and memory areas at the starting utilizations of 54% (lane)
and 52% (engine) in the partition part of this page, and from three widths
of the top's own:

* the upper spine, 30.24 um between lanes 0 and 1 and the notch,
* the channel between two stacked lanes, 10.8 um,
* the channel between the engine and lane 0, 2.16 um (eight rows).

The half width is then a = lane width + 30.24, and the half height is
b = 2 x lane height + 10.8, rounded up to 2.16 um (eight rows). The lower
spine is 2 x 30.24 um wide and centred on x = a. The engine's east edge lies
on the lower spine's west side, and the west region takes what the engine
leaves of the quarter, a - 30.24 - engine width to the west of it and the
height under it. The script stops when the engine does not fit under lane 0,
when less than 4.32 um remain west of it, or when a width leaves the
0.432 um grid, which puts the site grid and the M5 tracks of the top and of
every partition in line.

The spine widths come from the wires it carries, not from its cells. The
upper spine carries the ingress bus (289 bits) and the broadcast (323 bits)
to lanes 0 and 1, plus their requests, verdicts, next steps, events and
configuration ports, about 1,100 nets to the north. Its 30 um give 840 M3,
630 M5 and 472 M7 tracks, less the grid, so the vertical layers are about half
full. The lower spine serves the engine on its west side and lanes 2 and 3
on its east side and holds the top's registers, so it is twice as wide. The
top's own logic, 11,109 cells and 1,675 um2 after synthesis, fills under a
tenth of the spine's rows.

.. list-table:: Outline with the current partition outlines
   :header-rows: 1

   * - Item
     - Value
   * - lane outline
     - 142.992 x 142.56 um
   * - engine outline
     - 81.648 x 244.08 um
   * - a, b
     - 173.232 um, 295.92 um
   * - bounding box
     - 346.464 x 591.84 um (205,051 um2)
   * - L
     - 153,788 um2
   * - west region
     - 61.344 um west of the engine, 49.68 um under it (22,209 um2)
   * - channel between the engine and lane 0
     - 2.16 um
   * - channels between stacked lanes
     - 10.8 um

Partition origins stand on a 0.432 um grid in y, nine M4 tracks, so that
every partition pin lies on a top M4 track. A partition height off that grid
moves the inner lanes by up to 0.432 um and grows b by a row group where
needed, and the channels then stay between 10.8 and 11.3 um.

Regions
~~~~~~~

.. list-table:: Regions, with the current outlines (um)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - lanes 0 and 1
     - 0 to 142.992
     - 295.92 to 591.84, stacked
     - ``u_lane_0`` below ``u_lane_1``, orientation N, spine edge east
   * - lanes 2 and 3
     - 203.472 to 346.464
     - 0 to 295.92, stacked
     - ``u_lane_3`` below ``u_lane_2``, orientation FN, spine edge west
   * - script engine
     - 61.344 to 142.992
     - 49.68 to 293.76
     - ``u_script_engine``, orientation N, spine edge east, transmit pins
       on its west edge
   * - engine channel
     - 61.344 to 142.992
     - 293.76 to 295.92
     - wires and grid, no rows
   * - west region
     - 0 to 61.344, and 0 to 142.992 under the engine
     - 0 to 295.92, and 0 to 49.68
     - ``tx_`` ports and their buffers, the buffers of the west
       partitions' scan ports, otherwise empty rows
   * - upper spine
     - 142.992 to 173.232
     - 295.92 to 591.84
     - ingress pins on the notch's west edge, wires to lanes 0 and 1
   * - lower spine
     - 142.992 to 203.472
     - 0 to 295.92
     - ingress pins on the notch's south edge, ingress register, event
       queues and merge, AXI block at the south edge

Lanes 0 and 1 are flush with the west and north die edges, and lanes 2 and 3
with the east and south die edges. The inner lane of each stack (lane 0 and
lane 2) sits one lane channel from the outer one, so the lanes of a stack
are 10.8 um apart whatever b is. All four lanes share one abstract whose
ports lie on its east edge. Lanes 2 and 3 are mirrored about the y axis
(``place_macro -orientation MY``, FN in DEF), which turns that edge west,
toward the lower spine, and keeps every pin on its track.

The lane's pin order puts the ingress and broadcast ports at the north end
of its spine edge. With the plan's orientations, lane 2's ingress pins lie
next to the inner corner, but lane 1's stand up to 324 um from it, which the
port budgets cover with 330 um (*Port budgets*). Flipping lanes 0 and 1
about the x axis (FS) would bring every lane's ingress within 200 um of the
corner. The plan keeps N, and the choice is open until the partitions'
abstracts exist.

Rows exist in the west region and the spine only, and under the engine the
rows of the west region and of the lower spine join. They keep 1.08 um from
every partition, so that no cell blocks a partition pin, and 1.08 um from
the notch's edges, where the ingress pins stand. The first and last rows of
the bounding box are left out, because their outer rail would lie on the
die's south or north edge, half outside the die and out of reach of the M5
straps (``runs/top-route-1.rst``). The channels carry wires and
the grid and have no rows, so they need no taps. Taps stand every 25 um in a
checkerboard, which keeps every cell within 12.5 um of one.

.. list-table:: Utilization of the placed top (run ``top-place-1``)
   :header-rows: 1

   * - Measure
     - Value
   * - partitions and cells over the L
     - 67.6%
   * - the same over the bounding box
     - 50.7%
   * - top cells over the top's own area (L less the partitions)
     - 4.9%
   * - cells over the west region, taps included
     - 0.47% (103 um2, 74 cells besides the taps)

The west region, without the engine's channel, is 61.344 x 295.92 +
81.648 x 49.68 = 22,209 um2, 14.4% of the L. It holds 66 transmit port
buffers and 8 cells on the west partitions' scan ports. It is kept as rows
rather than left bare so that its grid, taps and filler are those of every
other top region, and so that later buffers on the transmit and scan paths
find rows.

Die shape
~~~~~~~~~

The die is the L itself. ``initialize_floorplan`` takes the six corners as a
polygon, the database keeps the die as that polygon, and the rows are cut to
it. A rectangular die with the notch blocked for placement, routing and the
grid was the other way, and it was not needed so far: with the polygon the
grid generator stops its straps at the notch's edges, no placement blockage
is needed, and the placement, the early sign-off run and the floorplan check
accept it. A trial route of the placed top (``top-standin-route-trial``) left
no wire in the notch, and the router's checker in OpenROAD, which sign-off
runs, reported no marker at the notch's edges.

Three things do not follow the polygon:

* The core is kept as the bounding box, even when the L is given as the core
  area, so a utilization that the tools take over the core counts the notch.
  The top's report gives utilization over the L from the polygon itself.
* The pin placer finds only the edges of the bounding box, so the pins on the
  notch's edges are placed by coordinates, drawn in full just inside the die.
* The layout tool's own detailed router takes the notch for an obstruction
  and marks every pin that touches the notch's edges, 580 markers in the
  trial (end-of-line spacing and a short of zero width, for each of the 290
  ingress pins there), which OpenROAD's checker does not report. The routed
  top of ``top-route-1`` has the same 580 markers, and OpenROAD's checker
  again finds none at the notch. If sign-off's routing check counts them,
  the fall-back is the rectangular die with a notch blockage that stops an
  end-of-line spacing short of the notch's edges.

.. list-table:: Utilization of the placed top (run ``top-standin-place-5``, stand-in abstracts)
   :header-rows: 1

   * - Measure
     - Value
   * - partitions and cells over the L
     - 80.4%
   * - the same over the bounding box
     - 60.3%
   * - top cells over the top's own area (L less the partitions)
     - 3.5%

Pins
~~~~

Every port lies on the edge of a top region, never on a partition's edge, so
that each port has its own top-level buffer. Pins stand on their layer's
tracks, M4 on vertical edges and M5 on horizontal ones.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``seg_valid``, ``seg_ready``, ``seg_side``, ``seg_data[127:0]``
     - notch, south edge (y = b), M5, every 0.144 um
     - from 0.48 um east of the inner corner, about 23 um
   * - ``seg_data[255:128]``
     - notch, west edge (x = a), M4, every 0.144 um
     - from 0.48 um north of the inner corner, about 18 um
   * - ``clk``
     - south, M5
     - x = a, straight below the inner corner
   * - ``s_axi_*``, ``axi_clk_phase``, ``axi_rst_n``, ``rst_n``
     - south, M5
     - west half of the lower spine
   * - ``ev_ready``, ``ev_valid``, ``ev_data``, ``scan_en``, the scan ports
       of lanes 2 and 3 and of the top's own chains
     - south, M5
     - east half of the lower spine, the scan ports at its east end
   * - the scan ports of lanes 0 and 1 and of the engine
     - south, M5, every 0.288 um
     - westward from 0.48 um west of the lower spine, on the west region,
       lane 1's first
   * - ``tx_valid``, ``tx_ready``, ``tx_data``
     - west, M4, on the west region
     - each at the height of the engine's pin of the same name

Each transmit port faces the engine's pin of its name across the west
region, 61 um away, so its buffer sits on one short wire. A scan port joins
its partition's chain with no register in the top, and in the functional
mode the budgets leave the top little time for that wire (see Placement), so
each scan port stands at the point of the south edge nearest its partition.
The pin script finds the partition from the port's net.

Power grid
~~~~~~~~~~

The top's grid feeds its own rows and joins the partitions' grids, which end
in horizontal M6 straps. On every layer the straps of the two nets alternate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch of each net (um)
     - Joined to
   * - M1, M2
     - rails of the top rows
     - 0.018
     - 0.54
     - M5
   * - M5
     - top regions
     - 0.12
     - 5.4
     - M6
   * - M6
     - top regions and channels
     - 0.288
     - 5.4
     - M7
   * - M7
     - top regions and channels
     - 0.544
     - 10.8
     - M6, M8
   * - M7
     - over the partitions
     - 0.544
     - 2.7
     - partitions' M6, M8
   * - M8
     - everywhere
     - 1.6
     - 5.4
     - M9
   * - M9
     - everywhere, the top's supply pins
     - 1.6
     - 5.4
     - bumps

The M7 straps over the partitions form a grid of their own, placed with each
partition from its lower left corner, which takes the place of the top's M7
straps there. The top's signals use no M7 over the partitions, so the dense
straps there cost no routing, while the top regions keep the wider pitch for
the top's signals on M7. The vias from M6 to M7 and from M7 to M8 are drawn
at a cut pitch of 0.078 um, and those from M8 to M9 at 0.114 um, which the
kit's spacing rules for those cuts need. The platform gives M8 and M9 no
resistance, so the drop estimate sets them to 8.4 and 8.9 mohm/um (M8, M9)
first. The grid generator also makes pins of strap ends on the die's edge, on
every layer, and these are removed, because the top is fed from above alone
and its supply pins are its M9 straps.

The static drop limit of 2.5% per rail is shared as 1.5% at the top, from the
bumps to the partitions' M6 straps and the top's own cells, and 1.0% inside
each partition. The top's sign-off limits hold ``ir_drop_pct = 1.5``.

Bumps
~~~~~

The flip-chip bumps stand on a checkerboard of pitch p = 43.2 um over the L,
VDD where the column and row numbers add up even, so that each net has one
bump in every 2p\ :sup:`2`, 42 bumps for each net. A bump's centre lies
midway between a VDD and a VSS strap of M9, and its 16 um pad covers three
M9 straps of its own net along the pad's whole height. Ten strap-wide
squares edge to edge along each of these straps under the pad are the grid's
sources for sign-off (1,260 for each net), and the bump centres are the
sources of the drop estimate. No bump stands over the notch or less than
half a pad from the die edge.

The pitch is derived from the drop of a sheet fed at a lattice of points.
With the straps of each net 1.6 um wide every 5.4 um on M8 and on M9, at
the 0.4 ohm per square that sign-off counts on those layers, the mesh acts
as a sheet of about 0.4 x 5.4 / 1.6 = 1.35 ohm per square in each
direction. A bump feeds a cell of radius R = p x (2 / pi)\ :sup:`1/2`, and
the drop from the pad's edge (r0 = 8 um) to the far side of the cell is
about

   dV = Rs x I / (2 pi) x (ln(R / r0) - 1/2),  with I = 2 p\ :sup:`2` x J.

The engine draws the densest current, 27.4 mW in 19,929 um2 on the
workload, that is J = 2.0 A/mm2 at 0.7 V. A pitch of 54 um gives 3.0 mV by
the formula, and about twice that where a partition borders the notch or
the die edge, which have no bumps beyond them. A pitch of 43.2 um, eight M9
pitches, gives 1.5 mV (0.22%), which leaves most of the top's 10.5 mV to the
path from the mesh down to the partitions.

That path sets the top's drop. Sign-off puts each partition's whole current
on one node, joined to the middle of every one of its M6 supply pin straps,
so the current runs along these straps (0.288 um wide, 1.3 ohm/um) to the
nearest M7 strap of its net, along M7 (0.7 ohm/um) to the nearest M8 strap
of its net, and then through the mesh. With M7 every 10.8 um and M8 and M9
every 10.8 um for each net, the drop at the partitions' nodes was 0.57% to
1.38%, highest at the engine, and followed the distance from a partition's
middle to the nearest M7 strap of the net: 1.1 um at the lanes on the upper
left gave 0.57% and 0.75% on VDD, and 2.6 to 4.3 um elsewhere gave 1.19% to
1.38%. Taking the resistance of one layer out of that analysis lowered the
engine's 1.37% to 0.22% for the partitions' M6 straps, 0.88% for M7 and
0.87% for M8 and M9 together, and by about 0.03% for each layer of vias
(``top-grid-1``). The grid therefore stands M7 every 2.7 um over the
partitions, which keeps the run along any M6 strap to 1.35 um at most, and
M8 every 5.4 um, which halves the run along M7. M9 every 5.4 um halves the
mesh's resistance, and each pad meets three straps of its net in place of
one. Neither M8 nor M9 carries a signal.

.. list-table:: Static drop of the top at sign-off, 43.2 um pitch, 16 um pads (``top-grid-2``)
   :header-rows: 1

   * - Rail
     - Worst node of the top
     - Top's drop (limit 1.5%)
     - Through both levels (limit 2.5%)
   * - VDD
     - ``u_script_engine``
     - 0.404% (2.83 mV)
     - 0.756% at the engine
   * - VSS
     - ``u_lane_1``
     - 0.427% (2.99 mV)
     - 0.678% at the engine

The partitions draw 13.65 mW for each lane and 27.43 mW for the engine from
their own runs, and the whole block 88.2 mW. The drop through both levels is
``make ir-sum``: each partition's own worst drop (lane 0.303% on VDD and
0.247% on VSS, engine 0.352% and 0.372%) added to the top's drop at its
node. The worst of the top's own cells reads 0.32% on VDD and 0.30% on VSS.

.. list-table:: Static drop of the top's grid, estimate
   :header-rows: 1

   * - Run
     - Outline (um)
     - Bump pitch (um)
     - M8 and M9 pitch of each net (um)
     - Estimated power (mW)
     - VDD drop
     - VSS drop
   * - ``top-standin-ir-54``
     - 267.84 x 496.80
     - 54
     - 10.8
     - 102.5
     - 1.62%
     - 1.33%
   * - ``top-standin-place-3``
     - 267.84 x 496.80
     - 43.2
     - 10.8
     - 99.6
     - 0.66%
     - 0.71%
   * - ``top-standin-place-5``
     - 355.97 x 600.48
     - 43.2
     - 10.8
     - 102.7
     - 0.66%
     - 0.38%
   * - ``top-standin-place-7``
     - 346.46 x 591.84
     - 43.2
     - 10.8
     - 89.3
     - 0.33%
     - 0.42%
   * - ``top-place-1``
     - 346.46 x 591.84
     - 43.2
     - 10.8
     - 83.7
     - 0.35%
     - 0.34%
   * - ``top-grid-2``
     - 346.46 x 591.84
     - 43.2
     - 5.4
     - 89.5
     - 0.21%
     - 0.29%

At 54 um the worst drop lay in lane 2, beside the notch. The first two runs
used the partition outlines of the first plan (lanes 103.68 x 117.72 um),
the third those of the first plan's arrangement with larger lanes, which draw
the same power over a larger area, and the last three the present outlines
with the engine at the inner corner, on stand-ins and on the partitions'
abstracts. The estimate scales the top's own power per cell to the
partitions, so its total moves with the top's netlist. The estimate runs
``make ir-response_checker``: the top's cells switch at an activity of 0.2 at
the slow corner, each partition draws the top's power per cell times its
planned cell count plus its memories (2 mW for each ``fakeram_256x128`` and
1.2 mW for each other memory), and the current enters at the partitions' M6
straps. Sign-off's drop check uses the workload's activity, each partition's
own power and the kit's resistances, and on the same layout it read nearly
four times the estimate (1.38% against 0.38% on VDD with M8 and M9 every
10.8 um, ``top-grid-1``), so the estimate only ranks grids. The flow writes
the sign-off sources to ``bump_sources.toml`` in the results folder, and the
``[power]`` table of the top's sign-off configuration holds them for the
present outline and grid. A new outline or a new M9 pitch moves the sources
and needs that table written again.

Clock trunk
~~~~~~~~~~~

``clk`` enters on the south edge at x = a and runs straight north up the
lower spine to the inner corner, where the trunk's root stands. From there
one branch goes north up the upper spine to the clock pins of lanes 0 and 1,
one goes south and east to lanes 2 and 3, and one west to the engine's spine
edge. The west region holds no register and gets no branch. The AXI clock
gate sits with the AXI block at the south edge, and the tree builder
balances its branch against the core branch.

The tree is built by ``flow/response_checker/pre_cts.tcl`` and
``post_cts.tcl`` from ``BUFx4`` to ``BUFx12`` in LVT, routed on M5 and M6,
with a skew bound of 25 ps. Each partition's clock pin is clocked earlier by
the insertion delay of its timing view, so the views must be written from
the routed partitions with the tree marked as built and their parasitics
read. A view with no insertion delay stops the tree. After the tree the
constraints are read again with the tree marked as built, setup and hold are
repaired in the functional mode and hold again in shift.

.. list-table:: Clock arrival in the routed top, extracted (run ``top-route-1``), ps
   :header-rows: 1

   * - Corner
     - Top's core registers, mean
     - AXI branch
     - Partitions' registers
     - Spread of all registers
   * - slow
     - 585.9
     - -4.5
     - +24.7
     - 54.5
   * - fast
     - 364.0
     - -5.9
     - +15.7
     - 37.7

Of the insertion delay, the partitions' own trees take 303 to 324 ps (slow)
and 177 to 208 ps (fast) behind their pins. ``make -f tools/pnr_top.mk
clock-response_checker`` gives these figures, one corner a session.

Scan
~~~~

The top's own 3,482 flip-flops are swapped to SDFH after the floorplan by the
partitions' script, and ``flow/response_checker/scan_stitch.tcl`` stitches
them after the first global placement into chains 0 and 1 on
``scan_in[1:0]`` and ``scan_out[1:0]``, 1,741 stages each. Chain 0 takes the
northern half of the core branch's registers. Chain 1 takes the rest of
them, then a lockup latch (``DLLx1``, open while its clock is low and
clocked with the last core register), then the 145 registers behind the AXI
clock gate, so it changes branch once. Each part is toured north and back
south and cut next to its port, and no chain ends on a synchronizer's first
stage. Each of the four ports gets a buffer of its own beside its pin. The
partitions' ten chains run straight between their own scan ports and
``scan_in[11:2]`` and ``scan_out[11:2]``. The stitch writes the top's chain
order to ``scan_chains.txt`` and the partitions' chains to
``scan_partitions.txt`` in the results folder, from which
``make -f tools/scan_check.mk scan-check-response_checker`` builds the list
of all twelve chains for the shift simulation.

.. list-table:: Scan chains at the top (run ``top-route-1``)
   :header-rows: 1

   * - Ports
     - Chains
     - Stages
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - the top's own
     - 1,741 and 1,741
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``u_script_engine``
     - 1,314 and 1,313
   * - ``scan_in[11:4]``, ``scan_out[11:4]``
     - ``u_lane_0`` to ``u_lane_3``
     - 6,396 each

At 100 MHz the longest chain shifts in 64 us.

Placement
~~~~~~~~~

The top's own cells are placed by the timing-driven global placer at a
target density of 0.40 of the rows, then buffered, legalized and repaired
for setup at the slow corner within detailed placement
(``flow/common/post_detail_place.tcl``), so that the tree starts from the
repaired placement.
Nothing fences the blocks of the top: the fixed pins and partition pins pull
them where the data flow puts them. The ingress register settles at the
inner corner, the broadcast register against the upper half of the engine's
spine edge, where the engine's broadcast pins stand, the event queues and
merge in the lower spine between the engine and lanes 2 and 3, the AXI block
at the south edge, and the transmit port buffers in the west region, about
half-way between the ports and the engine's pins.

.. figure:: images/response_checker_placed.png
   :width: 60%

   The placed top with the partitions' abstracts (run ``top-place-1``).

.. list-table:: Placed top, slow corner, ideal clocks (estimates)
   :header-rows: 1

   * - Run
     - Arrangement
     - WNS (ps)
     - TNS (ps)
     - Hold, fast corner (ps)
     - Top cell area (um2)
   * - ``top-standin-place-5``
     - first floorplan, stand-ins
     - -79.3
     - -897.9
     - 6.0
     - 1,151
   * - ``top-standin-place-7``
     - engine at the inner corner, stand-ins
     - -54.5
     - -200.1
     - 1.9
     - 2,252
   * - ``top-place-1``
     - engine at the inner corner, the partitions' abstracts
     - +50.2
     - 0
     - 1.9
     - 2,551
   * - ``top-place-2``
     - scan, views of the routed partitions
     - +127.5
     - 0
     - 5.0
     - 2,777

The stand-ins give every partition port the whole inside share of its
budget, so their figures hold the top to the budgets as written. The lanes'
``ev_ready`` now comes from the top's registered event queues, and the
failing ends in ``top-standin-place-7`` are lane 1's scan ports alone, timed
in the functional mode between 588 ps outside at the south edge and 800 ps
outside at the lane, 452 um apart. With the partitions' own abstracts, which
were written from their placed databases with ideal clocks, every end meets
and the goal at placement, a worst slack no worse than -59 ps, is met. The
worst end is still lane 1's ``scan_out``, at +50.2 ps, and the broadcast
keeps 418.1 ps at the lanes. ``runs/top-standin-place-7.rst`` and
``runs/top-place-1.rst`` have the paths.

The engine's views of ``top-place-1`` had no arc to ``tx_data[35:28]``,
which that engine drove with constant zeros, so the flow's log check stopped
``make place-response_checker`` after the floorplan. The engine now drives
them, and its views of ``top-place-2`` have the arcs.

Checks
~~~~~~

``make check-response_checker`` holds the placed top to this plan and ends
with ``floorplan check: N passed, M failed``. It checks the die polygon
against the L from the abstracts, each partition's origin, orientation and
fixed status, the channels (at most 12 um), rows and cells in the top's
regions only, the 1.08 um keep-out around partitions, an empty notch (no
cell, wire, grid or pin), the pin edges and layers above, the routing layers
against the sign-off limits (M2 to M7), the mesh on M8 and M9 with nothing
above M9, supply pins on M9 only, ``check_power_grid`` on both nets, the
bump sites and legal placement. On a database with the engine moved 4.32 um
west and 12 um south, a register put into the engine's channel and
``tx_valid`` moved to the south edge, it failed with 8 of 24 items
(``runs/top-standin-place-7.rst``).

Open items
~~~~~~~~~~

The top has been routed and merged (``runs/top-route-1.rst``): setup at the
slow corner +74.2 ps and hold at the fast corner +12.3 ps in both modes on
the flow's extracted parasitics, and a drop estimate of 0.39% (VDD) and
0.46% (VSS). The memories have typical views only, so these are estimates.
Not run yet: sign-off's drop, routing, timing, DRC and LVS checks on the
top. The layout tool's router marks the ingress pins on the notch's edges
(see Die shape), and OpenROAD's checker finds 320 markers elsewhere that the
router does not see. The partitions' registers are clocked 16 to 25 ps after
the top's once routed, and the hold repairs take 3,620 buffers.

Partitions
----------

Both hardened partitions are rectangles that route on M2 to M6 and have
their supply pins on M6, where the top's M7 straps land. Their settings are
in ``flow/check_lane/config.mk`` and ``flow/script_engine/config.mk``, which
share ``flow/common/partition.mk``, and their outlines are in
``flow/common/outline.mk``. ``make place-check_lane`` and
``make place-script_engine`` (``tools/pnr.mk``) run each through detailed
placement and the floorplan check.

Outline derivation
~~~~~~~~~~~~~~~~~~

A partition's core is sized from the standard-cell area of its netlist after
the scan swap, the area of its memories and the area of its taps, at the
starting utilization. Each SDFH is 0.0729 um2 larger than the DFFHQN that it
replaces, the memories count with their LEF outlines, and the taps take
0.38% of the lane's core and 0.44% of the engine's. The outline adds the
1.08 um core margin on every side, and its width and height are rounded to
0.432 um and 2.16 um.

.. list-table:: Outlines at the starting utilization (runs ``check_lane-place-7`` and ``script_engine-place-3``)
   :header-rows: 1

   * - Item
     - Lane
     - Engine
   * - synthesized cells
     - 39,415
     - 8,804
   * - flip-flops swapped to scan
     - 12,790
     - 2,620
   * - standard cells after the swap (um2)
     - 7,790
     - 1,603
   * - memories (um2)
     - 2 x 16.72 x 84 = 2,809
     - 4 x 33.25 x 46.8 + 3 x 16.72 x 42 = 8,331
   * - starting utilization
     - 54%
     - 52%
   * - core needed, taps included (um2)
     - 19,768
     - 19,268
   * - core (um)
     - 140.832 x 140.4
     - 79.488 x 241.92
   * - outline (um)
     - 142.992 x 142.56
     - 81.648 x 244.08
   * - utilization at the floorplan, taps included
     - 54.0%
     - 52.2%

The lane is made close to square, so that no unit lies much more than a
lane width from the spine edge. Its core must hold the 84 um memories on the
south edge and a band of rows above them, where the ingress and broadcast
logic meets the north half of the spine edge. With 140.4 um of core the band
is 55 um high.

The engine is as tall as its template column needs and no taller. The
column holds four line memories of 46.8 um and the flags memory of 42 um
with four gaps of 2.16 um, 237.84 um in all, and 244.08 um is the smallest
outline height on the 2.16 um grid that leaves at least 1.08 um of core
above and below it. A taller engine would only add empty rows, since its
1,603 um2 of cells fill about a sixth of its rows at any shape. The width
then follows from the area. Its 79.488 um of core hold, from west to east,
the step memories (16.72 um), the step logic (11.8 um), the column
(33.25 um) and the fetch strip (17.06 um).

The lane netlist placed since (``check_lane-place-8``, 39,686 cells and
12,792 flip-flops) starts at 54.2% in the same outline, so the outline was
kept. With these outlines the top's relations give a = 142.992 + 30.24 =
173.232 um and b = 2 x 142.56 + 10.8 = 295.92 um, which the lanes set. The
engine takes 81.648 x 244.08 um of the quarter below lanes 0 and 1, and
where it stands there is the top floorplan's choice.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit a671712, the last change to ``rtl/``, and the
outlines below are frozen with it. They are the outlines derived above from
the measured areas at the starting utilizations (54% lane, 52% engine) and
the top's relations of *Outline*. Every level of the first full pass was
laid out in them and run through the sign-off command.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - check lane (placed four times)
     - 142.992 x 142.56 um
   * - script engine
     - 81.648 x 244.08 um
   * - top bounding box
     - 346.464 x 591.84 um (205,051 um2)
   * - notch, the bounding box's northeast quarter
     - 173.232 x 295.92 um, from x = 173.232 and y = 295.92 to the
       northeast corner
   * - L (bounding box less the notch)
     - 153,788 um2

Check lane
~~~~~~~~~~

All ports lie on the east edge, the spine edge of lanes 0 and 1, which lanes
2 and 3 turn west by their FN orientation. They are grouped from north to
south as ingress beat, template broadcast, template request, verdict, next
step, events, configuration (with ``lane_id``), scan, and clock and reset
(with ``clear_done``). Each group takes a share of the edge in proportion to its
port count, every pin sits on an M4 track, and bus bits run from the highest
bit down. The 836 signal pins leave about 0.15 um each, three M4 tracks.

The two context memories face each other across the context stage. Bank 0
is on the west edge, turned MY so that its pins face east, and bank 1 stands
19.872 um further east in orientation R0, with its pins facing west. Both sit
on the south edge, which leaves a band of about 55 um of rows above them
for the ingress and broadcast logic that meets the north half of the spine
edge. The context stage, about 1,800 flip-flops with their compare and
merge logic, fills the gap and spills over bank 0 into the band. Macro
origins lie on a 0.432 um grid in x and on the 0.048 um M4 pitch in y, which
puts every memory pin on an M4 track.

Four groups of spare cells are created after global placement, around the
median location of the comparator's cells, one group in each quadrant at
half the comparator's spread. A group holds four NAND2, NOR2 and INV, two
each of AND2, OR2, XOR2, XNOR2, AOI22, OAI22, AO21 and BUF, and two SDFHx1.
The gates are LVT, and the flip-flops end as RVT with the other registers. Every input but a clock pin is tied low by one tie cell per group,
and the gates and tie cells are dont_touch. The spare flip-flops are clocked
from ``clk`` and stay out of the scan chains. They are left free of
dont_touch, because the tree builder stops at a dont_touch register.

.. figure:: images/check_lane_placed.png
   :width: 60%

   Placed lane (run ``check_lane-place-8``): context in blue, ingress
   orange, template windows purple, comparator green, capture cyan, events
   pink, field extractor brown, spare cells red, other logic grey.

Script engine
~~~~~~~~~~~~~

The template memories and the flags memory form one column, turned MY so
that their pins face east, 17.06 um from the core's east edge. The strip
between the column and the spine edge holds the fetch, the alignment and the
broadcast registers. The column runs from the north edge down: the two even
memories, the flags memory, then the two odd memories, 2.16 um apart, so
that the two lines of a window and their flags meet in the middle of the
strip. The broadcast ports lie in the upper middle of the east edge.

The two step memories are stacked on the west edge from the south edge,
2.16 um apart and turned MY, so that their pins face the 11.8 um of rows
between them and the column, where the step logic sits. The step logic
reaches the verdict and next-step ports in the south half of the spine edge
over the column, on M5 and M6. The transmit ports lie on the west edge over
32 um just above the step memories (from 90.5 to 122.5 um), where rows reach
the edge. The east-edge groups run from north to south as template request,
broadcast, verdict, next step, configuration, scan, and clock and reset.

.. figure:: images/script_engine_placed.png
   :width: 30%

   Placed engine (run ``script_engine-place-3``): fetch in red, alignment
   blue, steps green, template loader orange, registers purple.

Power grid
~~~~~~~~~~

``flow/common/partition_pdn.tcl`` builds the same grid in both partitions.
VDD comes first in every pair of straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - row rails
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the memories, joined to their M4 supply
       bars
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, the partition's supply pins
     - 0.288
     - 10.8

The drop budget inside a partition is 1.0% of the supply, 7 mV at the
typical 0.7 V. The placed lane draws about 20 mW at the slow corner with the
default activity, about 1 uW/um2 over its core. Along an M1 and M2 rail
pair (28 ohm/um together), which serves one row, a 5.4 um strap pitch costs
well under 0.1 mV. An M5 strap collects a 5.4 um wide band over the 10.8 um
between M6 straps of its net, about 0.5 mV at 3.9 ohm/um. The M6 straps are
fed along their length by the top's M7. Each memory reaches its M4 bars
through every M5 strap of the net that crosses it, three for a 256x128
memory.

.. list-table:: Static drop, estimate at the slow corner (0.63 V), default activity, unrouted (``make ir-LEVEL``)
   :header-rows: 1

   * - Run
     - Power (mW)
     - Average
     - Worst VDD
     - Worst VSS
     - Worst place
   * - ``check_lane-trial-1``
     - 54.8
     - 0.24%
     - 2.67%
     - 2.28%
     - cells over bank 0 at the west edge
   * - ``check_lane-place-4``
     - 19.9
     - 0.08%
     - 0.75%
     - 0.43%
     - cells east of bank 1, near the south edge
   * - ``script_engine-place-2``
     - 21.6
     - 0.02%
     - 0.66%
     - 0.64%
     - cells beside the east step memory

The trial netlist drew almost three times the power of the netlist of
record, and its worst spot was a dense cluster of the context stage. The
estimate was not run again in the present outlines. The
lane's worst drop is within the partition's 1.0%, but not by much, so it
must be checked again with sign-off's sources and the workload's activity,
at the typical corner, before the grid is frozen.

The vias use the grid generator's default cut pitch. The kit's DRC deck was
run on a window of 52 x 40 um of the lane's grid (x from 8 to 60 um, y from
70 to 110 um, over the tops of both memories and the rows above them, from
the floorplan of ``check_lane-place-3``), since the whole grid did not finish
within half an hour. It found no spacing or enclosure fault on V1 to V5. It
flags V4.M5.AUX.2 on all 2,217 V4 cuts, V5.M6.AUX.2 on all 108 V5 cuts and
V2.M3.AUX.2 on 930 of the 2,790 V2 cuts, rules that ask a cut to be exactly
as wide as the wire above it, which a cut in a wide strap never is. The
platform's own grid on these layers has the same cuts in the same straps,
but a stock block was not run through the deck to confirm that it shows the
same classes. 81 V1.W.1 markers all lie on the window's edge, where the
window cuts vias in two.

Scan
~~~~

After the floorplan, ``flow/common/scan_swap.tcl`` replaces every DFFHQNx1,
x2 and x3 by the SDFHx1, x2 or x3 of the same Vt, with the same name and the
same D, CLK and QN nets, and joins SE to ``scan_en``. Any other register
stops the flow, because it has no scan twin (the asynchronous-reset DFFASR
among them). Synthesis ties the test enable (SE) of the clock gates that it
infers low, and the same script joins it to ``scan_en``, so that the
registers behind every gate are clocked in shift. After global placement, ``flow/common/scan_stitch.tcl`` takes
the north half of the scan flip-flops for chain 0 and the south half for
chain 1 in the lane, and the east and the west half in the engine
(``SCAN_CHAIN_SPLIT``). Both partitions have their scan ports at the
southeast corner. Split north and south, the engine's chain 0 began and
ended 107 um from its ports and its first flip-flop missed setup from
``scan_in`` (``scan-hold-1``); the lane's, 143 um tall, begins about 67 um
from them and meets setup. Each half is toured in columns 8 um wide, west through its lower
part and back east through its upper part, and the closed tour is cut next
to the scan ports, so that both ends of a chain sit near ``scan_in`` and
``scan_out``. Those ports are timed against the port budgets in functional
mode too. The spare flip-flops, whose SI is already tied, stay out of the
chains. SDFH has only QN, so the shifted data inverts at every stage. A
synchronizer's first stage never ends a chain. Neither partition has a
synchronizer today.

.. list-table:: Chains (runs ``check_lane-place-8``, ``script_engine-place-3``)
   :header-rows: 1

   * - Partition
     - Chain 0
     - Chain 1
   * - check lane
     - 6,396
     - 6,396
   * - script engine
     - 1,310
     - 1,310

Timing at placement
~~~~~~~~~~~~~~~~~~~

Placement ends with a setup repair on the legal placement
(``flow/common/post_detail_place.tcl``), so that the database handed to the
clock tree carries it. Hold waits for the tree. Both partitions are placed
at 1,176 ps with the functional SDC, the scan flip-flops, the clock gates,
5% derates and 35 ps of setup uncertainty, at the slow and fast corners.
The results and the paths that decided the repair are in ``runs/``.

.. list-table:: Slow corner after placement, ideal clocks, and hold at the fast corner
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold, fast corner (ps)
     - Utilization, floorplan
     - Utilization, placed
   * - ``check_lane-place-8``
     - +53.7
     - 0
     - -6.5
     - 54.2%
     - 55.8%
   * - ``script_engine-place-3``
     - +63.8
     - 0
     - -5.9
     - 52.2%
     - 53.0%

The worst setup paths are logic, with short wires: in the lane, from the
comparator's output registers into the token kinds and lengths of
``u_fields``, and in the engine, a 96-bit counter's ripple in
``u_registers`` and the step output count. The hold misses are memory write
data and scan links, which the hold repair after the tree takes.

Clock tree settings
~~~~~~~~~~~~~~~~~~~

The memories' clock pins come off the clock before the tree is built, so
that the tree builder does not give them a macro tree of their own. After
the tree, each memory gets its own buffer on the net above its nearest
register that clocks it about 60 ps early at SS. A memory hung on a leaf net
was clocked about 80 ps late by its own 25 fF pin, and its inputs, which
need 50 ps of hold, then cost up to seven buffers each; the memories' paths
have over 500 ps of setup to spare, so the early clock costs nothing.
Clock nets route on M5 and M6, as the wire estimate assumes. After the tree
the SDC is read again with the tree marked as built, so that the port
budgets count from it, setup and hold are repaired in the functional mode,
and one hold pass follows with the shift constraints.

.. list-table:: First clock trees and routes
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Overflow
     - DRC
   * - ``check_lane-cts-1``
     - +5.5
     - +7.3
     - 5,144
     -
     -
   * - ``check_lane-route-1``
     - +28.0
     - +0.7 (shift +5.0)
     - 6,473
     - 1 edge
     - 0
   * - ``script_engine-route-2``
     - -11.2
     - +8.1 (shift +9.0)
     - 1,001
     - 14 edges
     - 0

The routed figures use extracted parasitics from the layout tool's own
extraction, not the sign-off run, which has not been made on either
database. Insertion delay at SS is 275 to 316 ps in the lane and 262 to
294 ps in the engine. The engine misses setup by 11.2 ps on ``scan_in[1]``
to the first register of its chain, whose clock arrives 26 ps before the
reference. Hold across scan links between different leaf nets takes most
of the hold buffers (3,189 of 10,979 such links failed before repair);
ordering the chains by leaf net is not done yet.

Partition checks
~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` (``make check-LEVEL``, part of ``make
place-LEVEL``) holds a placed partition and the flow's settings to this plan
and ends with ``floorplan check: N passed, M failed``. It checks the die and
core against the outline, the utilization against the starting one plus 6
points for repair, the 1.08 um keep-out around memories, each memory's
status, place in the core, origin on the M4 pitch, orientation (R0 or MY)
and that its pins face rows, every port's edge, layer and M4 track, supply
pins on M6 only, the routing layers against the sign-off limits, every
supply pin on its net and ``check_power_grid``, legal placement, the scan
chains traced from ``scan_in`` to ``scan_out`` through repeaters, their
balance, SE on ``scan_en`` for every scan flip-flop and clock gate, and the
spare groups with every input tied low or on the clock. On an engine
database with one template memory flipped to MX, one transmit pin moved to
the north edge, one scan link cut, one cell off VDD and the top layer set to
M7 it failed with 8 of 23 items (``runs/partition-check-fail-1.rst``). On a lane
database with one spare flip-flop's clock cut and one clock gate's SE tied
low it failed the gate and spare items (``runs/check_lane-place-6.rst``).
``tools/check_pnr_logs.sh`` fails the flow on a constraint that matched
nothing, an unconstrained or unclocked endpoint, a loop or an error in any
log of the run.

Abstracts
~~~~~~~~~

``make abstract-check_lane`` and ``make abstract-script_engine``
(``tools/pnr.mk``) write the views that the top reads into
``build/LEVEL/abstract``: a LEF and a Liberty model for each of the slow,
fast and typical corners, from the placed database. Each model is written
in a session of its own with only its corner loaded, because with several
corners loaded the fast model takes the slow corner's clock-to-output. The
models come from the functional SDC with its ``set_driving_cell`` lines
left out, since a driving cell on the clock port would be counted into
every arc and read as extra hold at the top.

.. list-table:: Views from ``check_lane-place-8`` and ``script_engine-place-3``
   :header-rows: 1

   * - Item
     - Lane
     - Engine
   * - size (um)
     - 142.992 x 142.56
     - 81.648 x 244.08
   * - signal pins
     - 836 on M4, east edge
     - 684 on M4, east edge, and 66 on M4, west edge
   * - supply pins
     - 14 M6 straps each of VDD and VSS
     - 24 M6 straps each of VDD and VSS
   * - obstructions
     - M1 to M6 over the whole outline
     - M1 to M6 over the whole outline
   * - ports without an arc
     - 57 unread inputs (``cfg_req_wdata[31:1]``, ``in_side[31:19]``,
       ``tpl_flags[63:51]``) and ``scan_en``
     - 8 constant outputs (``tx_data[35:28]``) and ``scan_en``

The models are estimates. They rest on ideal clocks, wires estimated from
the placement and the memories' typical views, and they hold ``scan_en`` at
0, so shift has no model yet. They are written again from the routed
databases.
