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

Worst paths by class
--------------------

``make path-classes`` times each level on the sign-off command's netlist and
parasitics, functional mode, one session a corner, and gives the worst path
of each class: every path, every path but the scan ports', the scan inputs
and outputs, the scan links (SI pins driven by flip-flops), register to
register on functional pins, and each interface group of ports, named by the
first word of the port names and their direction. ``flat`` is the whole
block across both levels. The figures below are those of ``make-signoff-1``
(commit ef4db72), setup at SS and hold at FF, in ps; a top-level figure that
passes through a partition's timing view is an estimate, and flat timing
gives the same paths through the netlists.

The worst functional path that carries data has +50.4 ps at SS, the lane's
byte chain into the field extractor, in the lane alone and in flat timing.
The worst paths with the scan ports are the partitions' ``scan_in`` paths
(+45.8 ps lane, +34.9 ps engine) and, in flat timing, lane 1's last scan
flip-flop to the top's ``scan_out[7]`` (+19.3 ps). The worst hold at FF is a
scan link, +7.9 ps in the lane and in flat timing; the engine's chain head
has +3.3 ps alone, against its 15 ps hold budget, and +26.7 ps in flat
timing.

.. code-block:: text

   check_lane_SS        setup every path                   45.8  scan_in[1] -> u_registers.counter[126]/SI
   check_lane_SS        setup without scan ports           50.4  u_compare.out_closed[2]/QN -> u_fields.write_token_kinds[0]/D
   check_lane_SS        setup scan inputs                  45.8  scan_in[1] -> u_registers.counter[126]/SI
   check_lane_SS        setup scan outputs                 55.0  u_registers.cfg_rsp_rdata[7]/QN -> scan_out[1]
   check_lane_SS        setup register to register         50.4  u_compare.out_closed[2]/QN -> u_fields.write_token_kinds[0]/D
   check_lane_SS        setup scan links                  821.5  u_compare.data[56]/QN -> u_compare.data[59]/SI
   check_lane_SS        setup input cfg ports             103.4  cfg_req_addr[6] -> u_registers.request_addr[6]/D
   check_lane_SS        setup output cfg ports            165.8  u_registers.cfg_rsp_rdata[10]/QN -> cfg_rsp_rdata[10]
   check_lane_SS        setup output clear ports          120.1  u_context.clear_done/QN -> clear_done
   check_lane_SS        setup input ev ports              123.0  ev_ready -> u_events.ev_ready_q/D
   check_lane_SS        setup output ev ports             139.1  u_events.ev_data[22]/QN -> ev_data[22]
   check_lane_SS        setup output in ports             159.9  u_ingress.in_ready/QN -> in_ready
   check_lane_SS        setup input in ports              100.3  in_data[202] -> u_ingress.beat_data[202]/D
   check_lane_SS        setup input rst ports             116.4  rst -> reset_stage/D
   check_lane_SS        setup input step ports            104.2  step_step[3] -> u_context.step_q_step[3]/D
   check_lane_SS        setup output tpl ports             63.2  u_fetch.tpl_req_pos[12]/QN -> tpl_req_pos[12]
   check_lane_SS        setup input tpl ports              96.6  tpl_data[106] -> u_fetch.arrive_data[106]/D
   check_lane_SS        setup input vrd ports              98.7  vrd_ready -> u_events.vrd_ready_q/D
   check_lane_SS        setup output vrd ports            146.2  u_events.vrd_step[1]/QN -> vrd_step[1]
   check_lane_SS        setup input lane ports            111.3  lane_id[1] -> lane_number[1]/D
   check_lane_FF        hold  every path                    7.9  u_ingress.entry_conn[0]/QN -> u_ingress.entry_conn[94]/SI
   check_lane_FF        hold  without scan ports            7.9  u_ingress.entry_conn[0]/QN -> u_ingress.entry_conn[94]/SI
   check_lane_FF        hold  scan inputs                   9.3  scan_in[1] -> u_registers.counter[126]/SI
   check_lane_FF        hold  scan outputs                 26.6  u_fetch.arrive_data[203]/QN -> scan_out[0]
   check_lane_FF        hold  register to register         17.4  u_ingress.word_slot[1]/QN -> u_compare.slot[1]/D
   check_lane_FF        hold  scan links                    7.9  u_ingress.entry_conn[0]/QN -> u_ingress.entry_conn[94]/SI
   check_lane_FF        hold  input cfg ports              21.9  cfg_req_addr[2] -> u_registers.request_addr[2]/D
   check_lane_FF        hold  output cfg ports             31.8  u_registers.cfg_rsp_valid/QN -> cfg_rsp_valid
   check_lane_FF        hold  output clear ports           65.0  u_context.clear_done/QN -> clear_done
   check_lane_FF        hold  input ev ports               20.0  ev_ready -> u_events.ev_ready_q/D
   check_lane_FF        hold  output ev ports              35.4  u_events.ev_data[40]/QN -> ev_data[40]
   check_lane_FF        hold  output in ports              41.1  u_ingress.in_ready/QN -> in_ready
   check_lane_FF        hold  input in ports               18.2  in_side[9] -> u_ingress.beat_side[9]/D
   check_lane_FF        hold  input rst ports              22.3  rst -> reset_stage/D
   check_lane_FF        hold  input step ports             16.2  step_conn[3] -> u_context.step_q_conn[3]/D
   check_lane_FF        hold  output tpl ports             40.4  u_fetch.tpl_req_pos[5]/QN -> tpl_req_pos[5]
   check_lane_FF        hold  input tpl ports              19.9  tpl_flags[28] -> u_fetch.arrive_flags[28]/D
   check_lane_FF        hold  input vrd ports              29.6  vrd_ready -> u_events.vrd_ready_q/D
   check_lane_FF        hold  output vrd ports             35.4  u_events.vrd_conn[8]/QN -> vrd_conn[8]
   check_lane_FF        hold  input lane ports             21.1  lane_id[0] -> lane_number[0]/D
   script_engine_SS     setup every path                   33.8  vrd_result[1] -> u_steps.arrival_result_q[1]/D
   script_engine_SS     setup without scan ports           33.8  vrd_result[1] -> u_steps.arrival_result_q[1]/D
   script_engine_SS     setup scan inputs                  34.9  scan_in[1] -> u_registers.counter[17]/SI
   script_engine_SS     setup scan outputs                 91.3  u_registers.counter[16]/QN -> scan_out[1]
   script_engine_SS     setup register to register        113.2  u_fetch.g_lane[3].u_requests.count[2]/QN -> u_fetch.flags_address_q[7]/D
   script_engine_SS     setup scan links                  613.5  u_fetch.g_lane[3].u_requests.entries[3][12]/QN -> u_registers.counter[16]/SI
   script_engine_SS     setup input cfg ports              52.2  cfg_req_wdata[27] -> u_registers.store_data[27]/D
   script_engine_SS     setup output cfg ports            145.1  u_registers.cfg_rsp_valid/QN -> cfg_rsp_valid
   script_engine_SS     setup input rst ports              69.1  rst -> reset_stage/D
   script_engine_SS     setup output tpl ports            128.1  u_align.tpl_data[253]/QN -> tpl_data[253]
   script_engine_SS     setup input tx ports               69.8  tx_ready -> u_steps.u_output.count[0]/D
   script_engine_SS     setup output tx ports              93.2  u_steps.out_step_q[8]/QN -> tx_data[52]
   script_engine_SS     setup output step ports           115.7  u_steps.step_valid[2]/QN -> step_valid[2]
   script_engine_SS     setup input tpl ports              46.9  tpl_req_valid[2] -> u_fetch.request_valid_q[2]/D
   script_engine_SS     setup input vrd ports              33.8  vrd_result[1] -> u_steps.arrival_result_q[1]/D
   script_engine_SS     setup output vrd ports            118.0  u_steps.vrd_ready[0]/QN -> vrd_ready[0]
   script_engine_FF     hold  every path                    3.3  scan_in[0] -> u_registers.cfg_rsp_rdata[0]/SI
   script_engine_FF     hold  without scan ports           14.2  u_registers.request_word_q[6]/QN -> u_registers.request_word_q[7]/SI
   script_engine_FF     hold  scan inputs                   3.3  scan_in[0] -> u_registers.cfg_rsp_rdata[0]/SI
   script_engine_FF     hold  scan outputs                 26.6  u_registers.cfg_rsp_rdata[1]/QN -> scan_out[0]
   script_engine_FF     hold  register to register         21.2  u_load.start_conn[1]/QN -> u_steps.u_output.entries[0][46]/D
   script_engine_FF     hold  scan links                   14.2  u_registers.request_word_q[6]/QN -> u_registers.request_word_q[7]/SI
   script_engine_FF     hold  input cfg ports              37.8  cfg_req_wdata[17] -> u_registers.store_data[17]/D
   script_engine_FF     hold  output cfg ports             30.8  u_registers.cfg_rsp_rdata[1]/QN -> cfg_rsp_rdata[1]
   script_engine_FF     hold  input rst ports              41.1  rst -> reset_stage/D
   script_engine_FF     hold  output tpl ports             24.3  u_align.tpl_data[13]/QN -> tpl_data[13]
   script_engine_FF     hold  input tx ports               25.8  tx_ready -> u_steps.tx_valid/D
   script_engine_FF     hold  output tx ports              26.8  u_steps.tx_sequence_q[1]/QN -> tx_data[29]
   script_engine_FF     hold  output step ports            39.9  u_steps.message_conn_q[1]/QN -> step_conn[34]
   script_engine_FF     hold  input tpl ports              31.5  tpl_req_pos[50] -> u_fetch.request_pos_q[50]/D
   script_engine_FF     hold  input vrd ports              18.1  vrd_valid[2] -> u_steps.arrival_valid_q[2]/D
   script_engine_FF     hold  output vrd ports             37.7  u_steps.vrd_ready[2]/QN -> vrd_ready[2]
   response_checker_SS  setup every path                   21.0  u_lane_1/scan_out[1] -> scan_out[7]
   response_checker_SS  setup without scan ports          122.2  ev_ready -> u_event_merge.u_skid.spare_valid/D
   response_checker_SS  setup scan inputs                 152.0  scan_in[7] -> u_lane_1/scan_in[1]
   response_checker_SS  setup scan outputs                 21.0  u_lane_1/scan_out[1] -> scan_out[7]
   response_checker_SS  setup register to register        131.2  u_lane_2/ev_valid -> u_event_merge.g_queue[2].u_queue.entries[95]/D
   response_checker_SS  setup scan links                  384.1  scan_lockup_1/Q -> u_axi_slave.ar_addr[3]/SI
   response_checker_SS  setup output axi ports            298.2  u_axi_clock.axi_clk_phase/QN -> axi_clk_phase
   response_checker_SS  setup input axi ports             572.0  axi_rst_n -> u_reset.u_axi_sync.stage1/D
   response_checker_SS  setup input ev ports              122.2  ev_ready -> u_event_merge.u_skid.spare_valid/D
   response_checker_SS  setup output ev ports             145.2  u_event_merge.u_skid.out_data[41]/QN -> ev_data[41]
   response_checker_SS  setup input rst ports             548.3  rst_n -> u_reset.u_core_sync.stage1/D
   response_checker_SS  setup output s ports              954.7  u_axi_slave.s_axi_bvalid/QN -> s_axi_bvalid
   response_checker_SS  setup input s ports               797.2  s_axi_arvalid -> u_axi_slave.ar_addr[13]/D
   response_checker_SS  setup output seg ports            245.5  u_ingress.seg_ready/QN -> seg_ready
   response_checker_SS  setup input seg ports             211.5  seg_valid -> u_ingress.held_lane[2]/D
   response_checker_SS  setup input tx ports              333.8  tx_ready -> u_script_engine/tx_ready
   response_checker_SS  setup output tx ports             323.6  u_script_engine/tx_data[43] -> tx_data[43]
   response_checker_FF  hold  every path                   10.2  tpl_data[95]/QN -> tpl_data[91]/SI
   response_checker_FF  hold  without scan ports           10.2  tpl_data[95]/QN -> tpl_data[91]/SI
   response_checker_FF  hold  scan inputs                  29.6  scan_in[0] -> u_event_merge.g_queue[2].u_queue.entries[482]/SI
   response_checker_FF  hold  scan outputs                 63.3  u_script_engine/scan_out[1] -> scan_out[3]
   response_checker_FF  hold  register to register         19.4  u_ingress.held_data[74]/QN -> u_ingress.lane_in_data[74]/D
   response_checker_FF  hold  scan links                   10.2  tpl_data[95]/QN -> tpl_data[91]/SI
   response_checker_FF  hold  output axi ports             59.5  u_axi_clock.axi_clk_phase/QN -> axi_clk_phase
   response_checker_FF  hold  input ev ports               32.4  ev_ready -> u_event_merge.word_sent/D
   response_checker_FF  hold  output ev ports              72.5  u_event_merge.u_skid.out_data[35]/QN -> ev_data[35]
   response_checker_FF  hold  output s ports               96.2  u_axi_slave.s_axi_rresp[0]/QN -> s_axi_rresp[0]
   response_checker_FF  hold  input s ports                23.5  s_axi_wdata[21] -> u_axi_slave.w_data[21]/D
   response_checker_FF  hold  output seg ports            113.3  u_ingress.seg_ready/QN -> seg_ready
   response_checker_FF  hold  input seg ports              31.1  seg_data[28] -> u_ingress.held_data[28]/D
   response_checker_FF  hold  input tx ports               24.6  tx_ready -> u_script_engine/tx_ready
   response_checker_FF  hold  output tx ports              62.8  u_script_engine/tx_data[3] -> tx_data[3]
   flat_SS              setup every path                   19.3  u_lane_1/u_registers.cfg_rsp_rdata[7]/QN -> scan_out[7]
   flat_SS              setup without scan ports           50.4  u_lane_3/u_compare.out_closed[2]/QN -> u_lane_3/u_fields.write_token_kinds[0]/D
   flat_SS              setup scan inputs                 154.3  scan_in[7] -> u_lane_1/u_registers.counter[126]/SI
   flat_SS              setup scan outputs                 19.3  u_lane_1/u_registers.cfg_rsp_rdata[7]/QN -> scan_out[7]
   flat_SS              setup register to register         50.4  u_lane_3/u_compare.out_closed[2]/QN -> u_lane_3/u_fields.write_token_kinds[0]/D
   flat_SS              setup scan links                  384.1  scan_lockup_1/Q -> u_axi_slave.ar_addr[3]/SI
   flat_SS              setup output axi ports            298.3  u_axi_clock.axi_clk_phase/QN -> axi_clk_phase
   flat_SS              setup input axi ports             572.1  axi_rst_n -> u_reset.u_axi_sync.stage1/D
   flat_SS              setup input ev ports              122.3  ev_ready -> u_event_merge.u_skid.spare_valid/D
   flat_SS              setup output ev ports             145.3  u_event_merge.u_skid.out_data[41]/QN -> ev_data[41]
   flat_SS              setup input rst ports             548.4  rst_n -> u_reset.u_core_sync.stage1/D
   flat_SS              setup output s ports              954.7  u_axi_slave.s_axi_bvalid/QN -> s_axi_bvalid
   flat_SS              setup input s ports               797.2  s_axi_arvalid -> u_axi_slave.ar_addr[13]/D
   flat_SS              setup output seg ports            245.6  u_ingress.seg_ready/QN -> seg_ready
   flat_SS              setup input seg ports             211.6  seg_valid -> u_ingress.held_lane[2]/D
   flat_SS              setup input tx ports              338.2  tx_ready -> u_script_engine/u_steps.u_output.count[0]/D
   flat_SS              setup output tx ports             320.7  u_script_engine/u_steps.out_line_q[7]/QN -> tx_data[43]
   flat_FF              hold  every path                    7.9  u_lane_0/u_ingress.entry_conn[0]/QN -> u_lane_0/u_ingress.entry_conn[94]/SI
   flat_FF              hold  without scan ports            7.9  u_lane_0/u_ingress.entry_conn[0]/QN -> u_lane_0/u_ingress.entry_conn[94]/SI
   flat_FF              hold  scan inputs                  26.7  scan_in[3] -> u_script_engine/u_registers.counter[17]/SI
   flat_FF              hold  scan outputs                 67.6  u_script_engine/u_registers.counter[16]/QN -> scan_out[3]
   flat_FF              hold  register to register         17.4  u_lane_0/u_ingress.word_slot[1]/QN -> u_lane_0/u_compare.slot[1]/D
   flat_FF              hold  scan links                    7.9  u_lane_0/u_ingress.entry_conn[0]/QN -> u_lane_0/u_ingress.entry_conn[94]/SI
   flat_FF              hold  output axi ports             59.5  u_axi_clock.axi_clk_phase/QN -> axi_clk_phase
   flat_FF              hold  input ev ports               32.4  ev_ready -> u_event_merge.word_sent/D
   flat_FF              hold  output ev ports              72.4  u_event_merge.u_skid.out_data[35]/QN -> ev_data[35]
   flat_FF              hold  output s ports               96.2  u_axi_slave.s_axi_rresp[0]/QN -> s_axi_rresp[0]
   flat_FF              hold  input s ports                23.5  s_axi_wdata[21] -> u_axi_slave.w_data[21]/D
   flat_FF              hold  output seg ports            113.3  u_ingress.seg_ready/QN -> seg_ready
   flat_FF              hold  input seg ports              31.2  seg_data[28] -> u_ingress.held_data[28]/D
   flat_FF              hold  input tx ports               19.4  tx_ready -> u_script_engine/u_steps.tx_valid/D
   flat_FF              hold  output tx ports              66.4  u_script_engine/u_steps.out_payload_q[25]/QN -> tx_data[25]
