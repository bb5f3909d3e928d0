Port budgets
============

The response checker is timed as three levels: the top ``response_checker``
and the two hardened partitions, ``check_lane`` (placed four times) and
``script_engine``. Every partition port is registered inside its partition,
inputs and outputs alike, so that each path across a partition edge is a
register, a wire and a register. This page derives the input and output
delays that each partition's constraints give its ports. The constraints
stand in ``constraints/``, one file for each level and mode, and the
sign-off configurations hold them to the same figures under
``[[timing.port]]``.

Every budget counts from the mean clock arrival at the level's own registers
(``at_mean_arrival`` of the sign-off helper), so a budget does not move when
the clock tree is built. Uncertainty is 35 ps for setup and 8 ps for hold,
and cells and nets are derated by 5% early and late. The memories have one
typical view, used at every corner, and are derated by 10%.

Top ports
---------

The top's budgets are the specification's. The outside keeps the delay given
below from the mean clock arrival, and each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode (ps)
     - Shift mode (ps)
   * - ``seg_*``
     - ``clk``
     - 530
     - 4,000
   * - ``ev_*``
     - ``clk``
     - 640
     - 4,000
   * - ``tx_*``
     - ``clk``
     - 470
     - 4,000
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,060
     - 4,000
   * - ``axi_clk_phase``, ``scan_in``, ``scan_out``
     - ``clk``
     - 588
     - 4,000

``axi_clk`` is a generated clock at the output of the AXI clock gate
(``u_axi_clock.u_axi_clock_gate.u_icg/GCLK``). It rises on edges 1, 5, 9 of
``clk`` and falls on edges 2, 6, 10, so its period is 2,352 ps with a high
phase of 588 ps. In shift the gate passes ``clk`` through its test enable,
and ``clk`` is 10 ns.

The raw resets ``rst_n`` and ``axi_rst_n`` are asynchronous and reach only
the first stage of their synchronizers. They are bounded by a maximum delay
of one core period (1,176 ps) from the pin, without clock latency, and have
no hold check. ``scan_en`` is held at 0 in the functional mode and at 1 in
shift.

Delays used in the derivation
-----------------------------

The figures below are estimates at the slow corner (SS, 0.63 V, 100 C), taken
from a timing run of a register, four repeaters on lumped wire loads and a
register on the RVT libraries, with the wire resistance and capacitance of
the platform's averaged layers (32 ohm and 0.173 fF per um). LVT and SLVT
cells are faster, so the figures hold for any mix.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ps)
   * - clock to output of ``DFFHQNx1``, with derate
     - 80
   * - setup of ``DFFHQNx1``
     - 30
   * - repeated wire, ``BUFx8`` every 100 um, with derate
     - 0.84 per um
   * - a port buffer, or one gate of a mux
     - 30 to 40

Distances
---------

Distances follow from the partition outlines, the top's outline and regions
(*Floorplan*, sections *Outline* and *Regions*) and the partitions' pin
scripts. The lanes are 142.992 x 142.56 um and the engine 81.648 x
244.08 um. The spine edge of lanes 0 and 1 lies at x = 142.992 um, that of
lanes 2 and 3 at x = 203.472 um. The engine stands at the inner corner of the
southwest quarter, from y = 49.68 to 293.76 um, and its spine edge lies on
the same line as that of lanes 0 and 1. The inner corner of the notch is at
(173.232, 295.92) um. Each pin script spreads its groups from north to south
along the spine edge, so a lane pin stands at the same height within every
lane. Pin heights are those of the abstracts, and the places of the top's
registers those of the placed top (run ``top-place-1``). Every wire is taken
as the sum of its horizontal and vertical runs.

The longest wire of each group sets the budget that the four lanes share.
Most of these wires are lane 1's, since it lies farthest from the inner
corner, from the engine's lower pins and from the south edge:

* The top's ingress register sits at the inner corner and the spine register
  of the ingress bus just below it. Lane 1's highest ingress pin is 324 um
  from the corner and about 330 um from the spine register.
* The top's broadcast register stands against the upper half of the
  engine's spine edge, beside the engine's broadcast pins. Lane 1's
  broadcast pins are up to about 335 um from it.
* Between a lane and the engine the groups run in the same order, but the
  engine's stand lower. Lane 1's ``step_done`` (y = 480.1 um) is 395 um from
  the engine's ``step_done[1]`` (y = 85.0 um), the longest of these wires.
  The longest verdict wire is 360 um (lane 1) and the longest request wire
  310 um (lane 3).
* Each lane's event queue is placed in the lower spine, beside the engine.
  Lane 1's event pins are up to about 385 um from their queue.
* The configuration bus and the reset registers sit at the south end of the
  lower spine, beside the AXI block. Lane 1's configuration, ``rst`` and
  ``clear_done`` pins stand 451 to 467 um above the south edge, up to about
  490 um from them. The engine's are within about 110 um.
* The scan ports of lanes 0 and 1 and of the engine stand on the south edge
  just west of the lower spine, lane 1's first. Lane 1's scan pins are 454 um
  from them, and the engine's about 60 um.

The transmit ports stand on the west die edge, each at the height of the
engine's pin of the same name, and cross the west region, 61 um, through one
port buffer with no register in the top.

Inside a partition, a port register stands within 40 um of its pin. Its side
of a path then needs about 145 ps to an output pin (clock to output, a
buffer, 40 um) and 100 ps from an input pin (a buffer, 40 um, setup), plus up
to 30 ps for the skew of the port registers against the mean clock arrival.

Partition budgets
-----------------

Every partition port other than a scan port gets 800 ps outside, so its own
side keeps 1,176 - 35 - 800 = 341 ps, about twice what it needs. The lane's
``in_ready`` is no exception: the top registers it once more in the spine
and forms ``seg_ready`` in a register of its own, so the path ends at a top
register like every other lane output.

Paths between a lane and the script engine (template requests, verdicts and
next steps) cross no top register. There the outside of one partition is the
wire plus the other partition's side. For the longest wire, 395 um or 332 ps
from lane 1's ``step_done`` to the engine, that is 332 + 341 = 673 ps,
within the 800 ps of either partition. The two sides and the wire take
341 + 332 + 341 = 1,014 ps of the 1,141 ps that setup leaves, so the top
keeps 127 ps for the repeaters' placement in the spine.

The transmit ports pass the top through one buffer. The outside of the
engine's ``tx_valid`` and ``tx_data`` is the wire across the west region, the
port buffer and the specification's 470 ps, 51 + 35 + 470 = 556 ps, and
``tx_ready`` arrives after the same sum.

Hold budgets are 0 at every partition port but ``scan_in``: each partition
keeps its own hold with no help from the outside, and flat timing checks the
paths across the edges. ``scan_in`` keeps 15 ps outside, for the reason given
under *Scan ports*.

All four lanes share one set of budgets, set by the longest wire of each
group.

Scan ports
~~~~~~~~~~

In functional mode ``scan_en`` is low and ``scan_in`` carries no data, yet
the scan ports are timed at the core clock in that mode rather than cut by a
false path. ``scan_out`` follows the last flip-flop of its chain in
functional operation, so it is a live output, and the hold check at a scan
flip-flop's SI pin is the same in both modes, since both use one clock and
one tree. Their functional setup figures carry no data, so the worst
functional paths are reported both with the scan ports and without them
(section *Worst paths by class*).

A chain's first flip-flop takes its SI from ``scan_in`` against the 941 ps
setup budget and, with no hold budget, against an input that may change at
the partition's mean clock arrival. With 5% OCV on both clock paths and the
10 ps hold margin of the layout, that flip-flop needed about 30 ps of hold
delay at FF, over 100 ps at SS, and the engine's path ended 7.8 to 12.7 ps
short of setup at sign-off in two layouts. The top, however, drives every
partition's ``scan_in`` from its own scan ports through its port buffers and
wires. In the routed top of ``response_checker-signoff-2`` these inputs
arrive at FF 20 ps (engine) to 104 ps (lane 1) after the partition's mean
clock arrival, taken as the arrival at the partition's clock pin plus the
mean insertion delay of its own routed tree at FF (156 ps in the lane, 176 ps
in the engine). ``scan_in`` therefore keeps 15 ps of hold outside in both
modes, 5 ps inside the smallest figure, and flat timing checks the whole
path.

A partition's ``scan_in`` and ``scan_out`` join the top's scan ports with no
register in the top, and the top's scan ports keep 588 ps outside in the
functional mode. With 800 ps outside, lane 1's scan ports would need the
wire of 454 um, 454 x 0.84 = 381 ps, a port buffer of 35 ps and the top's
588 ps, 1,004 ps in all. Run ``top-standin-place-7``, whose stand-in views
give each partition port the whole inside share, missed by 54.5 ps at
``scan_out[6]``.

The scan ports of both partitions therefore get 941 ps outside in the
functional mode, which leaves 1,176 - 35 - 941 = 200 ps inside. The chains
end next to the scan ports (*Floorplan*, section *Scan*), and the lane's
``scan_out`` has a clock-to-output of 169 ps in its timing view. The top then
keeps 1,141 - 200 - 588 = 353 ps for lane 1's wire and port buffer. At the
0.84 ps/um of the table above these would take 416 ps, so this wire relies
on the faster repeaters that the layout's repair uses. In
``top-standin-place-7`` it was driven at about 0.57 ps/um, 259 ps, which
with the port buffer makes 294 ps, 59 ps inside the top's share.

In ``top-place-1`` the top's part of the path from lane 1 to ``scan_out[6]``
took 334 ps (502.8 ps at the port less the lane's 169 ps), within its
353 ps. The paths from ``scan_in[6]`` and ``scan_in[7]`` into lane 1 took 400
and 428 ps, more than the 353 ps, because the repair works against the
lane's own view, whose setup at ``scan_in`` is 44 to 70 ps, and stopped once
they met with 81 ps to spare. Those flat paths meet, but the top does not
yet hold the lane's ``scan_in`` budget. The budget holds the top to 941 ps
only in a run against views that take the whole inside share, which has not
been made with the present constraints.

``check_lane``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Other end
     - Wire (um)
     - Outside needs (ps)
     - Budget (ps)
   * - ``in_valid``, ``in_data``, ``in_side``
     - in
     - spine register
     - 330
     - 80 + 277 + 40 fan-out = 397
     - 800
   * - ``in_ready``
     - out
     - spine register
     - 330
     - 277 + 100 = 377
     - 800
   * - ``tpl_req_valid``, ``tpl_req_pos``
     - out
     - script engine register
     - 310
     - 260 + 341 = 601
     - 800
   * - ``tpl_valid``, ``tpl_lane``, ``tpl_data``, ``tpl_flags``
     - in
     - broadcast register in the spine
     - 335
     - 80 + 281 + 40 fan-out = 401
     - 800
   * - ``vrd_valid``, ``vrd_conn``, ``vrd_step``, ``vrd_result``
     - out
     - script engine register
     - 360
     - 302 + 341 = 643
     - 800
   * - ``vrd_ready``
     - in
     - script engine register
     - 360
     - 341 + 302 = 643
     - 800
   * - ``step_valid``, ``step_conn``, ``step_step``, ``step_line``,
       ``step_done``
     - in
     - script engine register
     - 395
     - 341 + 332 = 673
     - 800
   * - ``ev_valid``, ``ev_data``
     - out
     - the lane's event queue in the top
     - 385
     - 323 + 60 queue write + 30 = 413
     - 800
   * - ``ev_ready``
     - in
     - ready register of the lane's event queue
     - 385
     - 80 + 323 = 403
     - 800
   * - ``cfg_req_*``
     - in
     - configuration bus register
     - 490
     - 80 + 412 + 40 fan-out = 532
     - 800
   * - ``cfg_rsp_*``
     - out
     - configuration bus register
     - 490
     - 412 + 40 + 30 = 482
     - 800
   * - ``rst``
     - in
     - core reset register
     - 490
     - 80 + 412 + 40 fan-out = 532
     - 800
   * - ``clear_done``
     - out
     - reset control register
     - 490
     - 412 + 40 + 30 = 482
     - 800
   * - ``lane_id``
     - in
     - tie cells in the top
     - none
     - none, a constant
     - 800
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports on the south edge
     - 454
     - 588 + 35 + 259 repaired wire = 882
     - 941

``script_engine``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Other end
     - Wire (um)
     - Outside needs (ps)
     - Budget (ps)
   * - ``tpl_req_valid``, ``tpl_req_pos``
     - in
     - lane register
     - 310
     - 341 + 260 = 601
     - 800
   * - ``tpl_valid``, ``tpl_lane``, ``tpl_data``, ``tpl_flags``
     - out
     - broadcast register in the spine
     - 60
     - 50 + 30 = 80
     - 800
   * - ``vrd_valid``, ``vrd_conn``, ``vrd_step``, ``vrd_result``
     - in
     - lane register
     - 360
     - 341 + 302 = 643
     - 800
   * - ``vrd_ready``
     - out
     - lane register
     - 360
     - 302 + 341 = 643
     - 800
   * - ``step_valid``, ``step_conn``, ``step_step``, ``step_line``,
       ``step_done``
     - out
     - lane register
     - 395
     - 332 + 341 = 673
     - 800
   * - ``tx_valid``, ``tx_data``
     - out
     - top port on the west edge, through one buffer
     - 61
     - 51 + 35 + 470 = 556
     - 800
   * - ``tx_ready``
     - in
     - top port on the west edge, through one buffer
     - 61
     - 470 + 35 + 51 = 556
     - 800
   * - ``cfg_req_*``
     - in
     - configuration bus register
     - 110
     - 80 + 92 + 40 fan-out = 212
     - 800
   * - ``cfg_rsp_*``
     - out
     - configuration bus register
     - 110
     - 92 + 40 + 30 = 162
     - 800
   * - ``rst``
     - in
     - core reset register
     - 110
     - 80 + 92 + 40 fan-out = 212
     - 800
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports on the south edge
     - 60
     - 588 + 35 + 50 = 673
     - 941

Shift mode
~~~~~~~~~~

In shift every partition port gets 5,000 ps outside, half the 10 ns period.
A partition's chains connect straight to the top's scan ports, whose budget
is 4,000 ps, and lane 1's wire of 454 um and its port buffer add about
416 ps, which leaves 584 ps of that half.

How the budgets are checked
---------------------------

The early sign-off run at each level (``make early``) holds every port's
delay, driver and load in both modes to the ``[[timing.port]]`` entries of
its configuration, and fails on an unconstrained endpoint or a constraint
that matches nothing. The top's placement with the partitions' own timing
views (run ``top-place-1``) meets at every end at the slow corner, with
+50.2 ps at ``scan_out[6]`` and +236.8 ps on the next steps into lane 1.
Whether the budgets of the levels agree in the layout is shown only by flat
timing across the hierarchy with extracted parasitics, which has not been
run yet.
