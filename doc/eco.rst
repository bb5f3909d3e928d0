Header-name ECO
===============

The flow of this chapter ran at commit f5c9e9a. The lane's RTL now carries
the header-name rule, and the lane is laid out with it in one run from that
RTL. The patches in ``eco/``, the flow ``flow/check_lane_eco``,
``tools/eco.mk`` and the sign-off configurations ``check_lane_eco`` and
``response_checker_eco`` stay in the tree, outside the build and CI. The
chapter keeps the method and its figures as they were at that commit.

The header-name ECO makes the check lane compare the template lines of header
names without regard to the case of ASCII letters. A line is a header-name
line when bit 50 of its flags word is set. The rule is given in *Interface of
the response checker*, section *Case-insensitive header names*, and the
design in the specification's section of the same name.

The ECO changes the byte equality of the template comparator
(``lane_compare``) and nothing else. The script engine, the top, and the
lane's ports, outline, pins and macro placement stay as frozen, and all four
lane instances take the changed lane. The frozen RTL, scripts and databases
are kept as they are, so that make still rebuilds the frozen design. Each
change of the ECO is a patch in ``eco/`` that make applies to a copy of the
repository, and the layout change is a script on the frozen routed lane
database.

.. list-table:: Patches
   :header-rows: 1

   * - Patch
     - Changes
     - State
   * - ``eco/header_names.patch``
     - reference model, ``checker_model_pkg``
     - written
   * - ``eco/lane_compare.patch``
     - ``lane_compare`` and ``lane_window``, source B below
     - written after the review of this plan
   * - ``eco/bench.patch``
     - the directed phases and the workload of the section *Tests*
     - written from the specification, apart from the RTL

The model compares every received byte with its template byte through one
function, ``same_byte``. It returns exact equality for a line without the
flag, and for a header-name line it also accepts two bytes that differ only
in bit 5 when they are letters. The model reads the flags of the line that
holds the template position for every byte, so each byte is judged under its
own line's flag. With the patch applied to a copy of the frozen design
(commit 273ec54), all twelve runs of ``make sim-verilator`` pass on the
frozen RTL. The workload run gives 217.69 Gb/s, a template latency of 9
cycles and a context loop of 4 cycles, as before. No run of the bench sets
bit 50. Its templates are made by the model's ``flags_word``, which leaves the
bit at 0, and the four-state benches tie ``tpl_flags`` or the write data low,
so no frozen run changes its outcome.

Change in the lane
------------------

What the frozen lane holds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL already expands the flag to every template byte.
``lane_window`` forms a ``header`` bit for each of the 32 bytes of a window,
from the head line's bit 50 for the bytes before the line boundary and from
the tail line's after it, with the same ``head_part`` split that it uses for
the mask bits. ``lane_compare`` registers these bits with each window
(``a_header``, ``b_header``), joins them into ``template_header`` and selects
the eight bits under the word (``theader``) with the one-hot offset that also
selects the template bytes. Nothing reads ``theader``. Synthesis therefore
removes the selects, the 64 header registers and the window logic behind
them. The line flags themselves stay, because bit 50 travels with the other
flag bits into the connection context.

.. list-table:: Bit 50 in the synthesized lane of the frozen RTL
   :header-rows: 1

   * - Signal
     - Module
     - Netlist
   * - ``arrive_flags[50]``, port register of ``tpl_flags[50]``
     - ``lane_fetch``
     - kept
   * - ``g_pool[0]`` to ``g_pool[11]``, ``flags_q[50]``
     - ``lane_fetch``
     - kept, 12 registers
   * - ``a_head_flags[50]``, ``a_tail_flags[50]``, ``b_tail_flags[50]``
     - ``lane_compare``
     - kept
   * - ``out_flags[50]``
     - ``lane_compare``
     - kept
   * - ``wb_flags[50]``
     - ``lane_fields``
     - kept
   * - ``g_slot[0]`` to ``g_slot[7]``, ``ctx_q[74]`` (context bit 74)
     - ``lane_context``
     - kept, and written to the context SRAM
   * - ``header`` of ``u_window_a`` and ``u_window_b``
     - ``lane_window``
     - removed
   * - ``a_header``, ``b_header``, 64 registers
     - ``lane_compare``
     - removed
   * - ``template_header``, ``theader``
     - ``lane_compare``
     - removed
   * - ``tpl_flags[63:51]``
     - ``check_lane``
     - ports without a load

The table was read from the lane's synthesized netlist in
``build/check_lane/synth`` and checked against the routed netlist of the same
build, which holds the same bit-50 registers and no header register. The
specification's lane section asked synthesis to keep the header registers.
It did not, so the ECO has to add whatever the chosen source needs.

The change
~~~~~~~~~~

The RTL patch changes ``equal`` in ``lane_compare``, the equality of received
byte *i* (``data[8*i +: 8]``) with template byte *k* (``tbyte[k]``) for the 36
pairs with *k* ≤ *i*. Bits 7:6 and 4:0 compare as before. Bit 5 compares
equal, or is folded when the template byte's header flag is set and received
byte *i* is a letter. The letter test is eight copies of one decode of the
word register, bits 7:6 equal to 01 and bits 4:0 from 1 to 26. When the two
bytes differ only in bit 5, the received byte is a letter exactly when the
template byte is one, so the test needs no template byte. Everything after
``equal`` (``stay``, ``captured``, ``closed``, ``mismatch``) is unchanged,
and the one equality serves the compare under the mask and the delimiter
search.

Two sources can give each template byte its flag.

.. list-table:: Source of the per-byte flag
   :header-rows: 1

   * - Item
     - A: per-byte attributes as written
     - B: line flags under the position
   * - Flag of template byte *k*
     - ``theader[k]``
     - the flag of the position's line when ``pos[4:0]`` + *k* < 32, of
       the next line otherwise
   * - Line flags used
     - ``header`` of ``lane_window``, registered in ``a_header`` and
       ``b_header``
     - ``a_head_flags[50]``, ``a_tail_flags[50]``, ``b_tail_flags[50]``
   * - RTL change
     - ``equal`` only
     - ``equal`` and ``theader``, after which the per-byte attributes of
       ``lane_window`` and ``lane_compare`` have no reader in the design
   * - Added to the routed lane
     - 64 registers on the gated clocks of A and B with their window and
       load selects, 8 selects of 32 bits, and the fold with its 8 letter
       tests
     - the fold with its 8 letter tests, 8 line-boundary decodes of ``pos``
       and 10 two-way selects
   * - Clock tree and scan chains
     - 64 new sinks and 64 scan flip-flops to stitch
     - unchanged

In B the position's line is A's head line when the position lies in A's head
part, which the frozen RTL forms as ``head_after[0]`` from ``start_byte`` and
``offset``, and A's tail line otherwise. The next line is then A's tail line
or B's tail line. A word's template bytes span at most two lines, and with a
start byte of 0 the head part is empty and A and B each hold one whole line.
B reads the line-flag registers from which ``lane_window`` already forms every
byte's mask bit, and ``a_head_flags`` comes from the context for the first
window of a stream, as it does for the mask.

The plan takes B. It adds no flip-flop, so the clock tree, the scan chains and
the spare flip-flops stay as they are, and the gates it adds are few. A keeps
the RTL patch to the equality but makes the ECO re-create 64 registers that
synthesis removed. The review of this plan (*Design review*, ER-1 to ER-8)
kept B and asked that each byte's line be taken from the mask's own split,
``crossing_after[k]`` and ``head_after[k]``, rather than from ``pos[4:0]`` +
*k*, and the RTL patch does so. The patch removes the per-byte header
attributes of ``lane_window`` and ``lane_compare``, which then have no
reader.

.. list-table:: RTL the patch touches (source B)
   :header-rows: 1

   * - Module
     - Signal
     - Change
   * - ``lane_compare``
     - ``equal``
     - bit 5 equal or folded
   * - ``lane_compare``
     - ``theader``
     - formed from ``pos``, ``head_after[0]`` and the three line flags
   * - ``lane_compare``
     - letter test of each received byte
     - new, from ``data``
   * - ``lane_compare``
     - ``a_header``, ``b_header``, ``template_header``, ``new_a_header``,
       ``new_b_header``
     - removed, or kept only for the assertion under *Hazards*
   * - ``lane_window``
     - ``header`` output
     - removed, or kept with them

Path of the flag
----------------

Bit 50 is loaded with the rest of the flags word and read with every window.
The cycles follow the engine's fetch pipeline, in which cycle 0 is the
request in the lane's output register.

.. list-table:: Bit 50 from the register map to the comparator
   :header-rows: 1

   * - Cycle
     - Module
     - Register or signal
     - Bits
   * - load
     - ``engine_load``
     - ``line_flags``, staging, bit 50 written as ``TPL_FLAGS_HI`` bit 18
     - 64
   * - load
     - ``engine_fetch``
     - flags SRAM ``u_flags``, written from ``load_flags`` with the line
     - 64
   * - 3
     - ``engine_fetch``
     - ``flags_address_q`` from ``flags_line``, the line of the window's
       last byte
     - 8
   * - 4
     - ``engine_fetch``
     - ``flags_rdata``, SRAM output
     - 64
   * - 5
     - ``engine_align``
     - ``line_flags_q``, line registers
     - 64
   * - 6
     - ``engine_align``, ``script_engine``
     - ``tpl_flags``, engine broadcast register and port
     - 64
   * - 7
     - ``response_checker``
     - ``tpl_flags``, top broadcast register in the lower spine, wired to
       ``tpl_flags`` of ``u_lane_0`` to ``u_lane_3``
     - 64
   * - 8
     - ``check_lane``, ``lane_fetch``
     - ``arrive_flags``, lane port register, from ``tpl_flags[50:0]``
     - 51
   * - 9
     - ``lane_fetch``
     - ``g_pool[e].flags_q``, pool entry
     - 51
   * - window load
     - ``lane_fetch``, ``lane_compare``
     - ``port_a_flags``, ``port_b_flags`` into ``a_tail_flags``,
       ``b_tail_flags`` and ``a_head_flags``
     - 51
   * - compare
     - ``lane_compare``
     - ``theader[k]`` into ``equal``
     - 8
   * - segment end
     - ``lane_compare``, ``lane_fields``, ``lane_context``
     - ``out_flags``, ``wb_flags``, context bits 74:24, back as
       ``slot_flags`` into ``a_head_flags`` at the next segment
     - 51

Bit 50 reaches the ``tpl_flags`` port of every lane in the frozen RTL. The
engine carries all 64 bits from the staging register to its port, and the
top's broadcast register is 64 bits wide and drives all four lanes:

.. code-block:: systemverilog

   // engine_load, line 50
   line_flags[63:32] <= store_data;
   // engine_fetch, lines 204 and 205, sram_256x64 u_flags
   .wdata   (load_flags),
   .rdata   (flags_rdata)
   // engine_align, lines 56 and 83
   line_flags_q <= flags_rdata;
   tpl_flags <= line_flags_q;
   // script_engine, line 25
   output logic [63:0]  tpl_flags,
   // response_checker, line 160, and lines 177, 217, 257 and 297 in u_lane_0 to u_lane_3
   tpl_flags <= engine_tpl_flags;
   .tpl_flags     (tpl_flags),
   // check_lane, lines 24 and 266
   input  logic [63:0]  tpl_flags,
   .tpl_flags     (tpl_flags[50:0]),

The routed netlists of the frozen build keep this path. In the engine,
``u_load.line_flags[50]`` drives bit 50 of the write data of
``u_fetch.u_flags.u_macro``, and bit 50 of its read data reaches
``u_align.line_flags_q[50]``, ``u_align.tpl_flags[50]`` and the
``tpl_flags[50]`` port. In the top, the register ``tpl_flags[50]`` takes the
engine's pin through hold buffers and drives the ``tpl_flags[50]`` pin of all
four lanes through an inverter and a buffer tree. The script engine and the
top therefore need no change.

Compare-path timing
-------------------

The byte-equal path starts at the comparator's registers, the one-hot offset
``offset_hot`` and the window data ``a_data`` and ``b_data`` through the
template select of ``tbyte``, and the word register ``data``. Each equality is
eight bit compares and an AND of eight. It feeds ``stay`` and ``mismatch`` of
its byte and the one-hot count of bytes consumed, one AND-OR per byte, and
ends at the output registers of the byte chain (``out_mismatch``,
``out_captured``, ``out_closed``, ``out_finished``), at its state registers
(``pos``, ``offset``, ``offset_hot``, ``window``, ``state``) and at the
enable of A's clock gate. The specification's section *Check lane*,
*Timing structure*, describes the chain.

The fold sits on bit 5 of each of the 36 equalities. The bit compare becomes
an XNOR and an OR with the fold term, one gate level, which synthesis can
merge into one complex gate. The fold term is the AND of the byte's flag and
the letter test of the received byte. Both start at registers and run beside
the template select. The letter test is about three gate levels from
``data``. The flag of source B is a five-bit comparison (``head_after[0]``)
and two selects from ``start_byte``, ``offset``, ``pos`` and the three
line-flag registers, about as deep as the template select, and the flag of
source A comes through the same select as the template byte. The path
therefore gains one gate level after the select. No register moves and no
stage is added, so every latency of the lane stays as frozen.

These recorded figures bear on the margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - comparator's own paths after placement, ideal clocks
     - at least +70.5 ps
     - run ``check_lane-place-3``, an earlier netlist and outline
   * - delay of one two-input gate on a ripple path, slow corner
     - 30 ps to 45 ps
     - run ``check_lane-place-3``
   * - byte-compare paths after synthesis, ideal clocks
     - +69 ps to +98 ps
     - specification, *Check lane*, *Timing structure*
   * - worst setup path of the signed-off lane, func, SS
     - +7.8 ps, from ``scan_in[1]``
     - run ``check_lane-signoff-4``

One gate level of 30 ps to 45 ps fits in the margins recorded for the
comparator. On the routed frozen lane the layout stage measures +39.5 ps at
SS in functional mode, on a path from ``offset`` through the byte chain to
the enable of A's clock gate. The compare gates cost the chain less than
their own delay, and the flag from ``offset`` and ``start_byte`` set the
changed lane's slack (section *Layout*).

Tests
-----

The bench patch adds directed runs to the ECO design's bench list and keeps
every run of the frozen list. Each directed run is self-checking against the
patched model, and each checks the verdict words, the capture words and the
lane counters.

.. list-table:: Directed runs
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - letters in a header-name line
     - every letter at every byte of a flagged line, template and response
       in opposite and mixed cases, ``A``, ``Z``, ``a`` and ``z`` included
     - pass
   * - non-letter pairs in a header-name line
     - each pair of the interface's table (``@`` and 0x60, ``[`` and ``{``,
       ``\`` and ``|``, ``]`` and ``}``, ``^`` and ``~``, ``_`` and 0x7F),
       both ways round, and pairs with bit 7 set (0xC1 and 0xE1), one
       response each
     - mismatch at that byte
   * - case difference in a line without the flag
     - a letter of the response in the other case
     - mismatch
   * - flagged line next to one without the flag
     - templates with the flagged line first and with it second, case
       differences just before and just after the boundary, responses that
       restart inside lines with segments of every length so that windows
       start at every byte and one word spans the boundary, and a segment
       that ends inside the flagged line so that the next segment takes the
       flag from the context
     - pass on the flagged side, mismatch on the other
   * - masked bytes
     - mask bit 0 on bytes of flagged and unflagged lines, received as
       letters of either case and as non-letter pairs
     - pass
   * - capture in a header-name line
     - field bytes of mixed case, a letter delimiter received in the other
       case, and the same template in a line without the flag
     - capture words hold the bytes as received, and the delimiter closes
       the field in the flagged line and is captured in the other
   * - workload with header-name lines
     - the workload with part of its lines flagged
     - the limits below

The workload must still reach 217 Gb/s at ingress, a template-line latency of
at most 12 cycles and a context loop of at most 6 cycles. The bench's
response builder makes mismatches by flipping bit 5 of the expected byte,
which is no mismatch in a header-name line when the byte is a letter. The
model predicts this correctly, but the workload with flagged lines corrupts
those bytes in another bit, so that its share of mismatches holds.

Each directed run that uses flagged lines must fail on the frozen RTL with
the patched model, which shows that it tests the change. The ECO design's
sign-off runs the bench on the RTL and on the netlists, coverage and mutants
with the frozen lane's limits file. The directed runs are written so that
mutants of the fold are caught: a letter range off by one, a fold without
the flag, a fold that ignores bits 7:6, and a flag taken from the wrong line.

Layout
------

The change is laid out as a rectification of the frozen routed lane. The
frozen byte chain, which the flow's repair rebuilt to meet timing, stays as
it is, and the fold is put on the bit-5 compare of each of the 36 byte pairs.
make runs the stage as ``make eco`` (target list in ``tools/README.rst``).

1. make applies the patches in ``eco/`` to a copy of the repository and
   synthesizes the patched lane (``make eco-synth``). That netlist is the
   reference for equivalence. A whole new synthesis renames cells, so the
   lane is not laid out again from it.
2. ``scripts/eco_rectify.py`` finds the 36 compares in the frozen routed
   netlist by simulation. It sets the word register ``data``, the window
   registers ``a_data`` and ``b_data`` and a one-hot, two-hot or sparse
   ``offset_hot`` to 4,096 random patterns, computes bit 5 of each template
   byte as the RTL selects it, and takes for each pair the one net that
   equals that bit XOR or XNOR bit 5 of the received byte. It stops unless
   each pair has exactly one such net, driven and read by logic cells alone.
   In the routed lane of ``make-signoff-3`` the 36 nets are 30 AO32, 5 XOR2
   and 1 XNOR2 outputs, 17 of them true when the bits agree and 19 when they
   differ.
3. The flag of each template byte and the letter test of each received byte
   are written as their own small module (``eco/header_fold.sv``) from the
   frozen registers' inverted outputs, and synthesized alone for delay
   (``eco/header_fold.sdc``). The script adds its cells, a buffer on each
   register output that feeds three or more of them, and one gate on each
   compare: ``AO21`` (compare, or flag and letter) where the compare is true
   when the bits agree, ``OA21`` (compare, and not both) where it is true
   when they differ. The compare's loads move to the gate's output.
4. The offset and start registers, whose clock comes through a clock gate and
   arrives 180 ps after the comparator's clock gate enable is captured, start
   the fold's longest path. They take their SLVT twins, which have the same
   footprint and pins.
5. ``flow/check_lane_eco/eco.tcl`` opens the frozen database, measures its
   timing with extracted parasitics, applies the edits, places each new cell
   at the centroid of what it connects to, and legalizes the new cells with
   every other cell locked. Global routing runs in incremental mode, the
   wires of every net whose pins changed are removed, and detailed routing
   routes them. The routed repair of the frozen flow then runs with every
   frozen cell and unchanged net held, and fill and supplies are added.
6. The lane's views are written again (``make eco-abstract``). The LEF equals
   the frozen one. The top keeps its database, and its GDS is merged again
   with the changed lane (``make eco-top-gds``).

The spare groups around the comparator are not used: the 222 cells are new,
placed beside the compares.

.. list-table:: The ECO on the routed lane (``make eco``, layout of ``make-signoff-3``)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 222: 165 fold cells, 21 input buffers, 36 compare gates; the routed
       repair adds none
   * - frozen cells removed, moved
     - none
   * - frozen cells resized
     - 10, the offset and start registers to SLVT
   * - nets with changed pins, rerouted
     - 327
   * - new cells, centroid to row
     - median 0.46 um, largest 4.14 um
   * - routing violations after the route and after fill
     - 0 and 0
   * - utilization (``report_design_area``)
     - 11,606 um2, 59%
   * - setup at SS, functional mode, flow's extraction
     - +27.5 ps (frozen +39.5 ps)
   * - hold at FF, functional mode, flow's extraction
     - +8.1 ps, as frozen
   * - equivalence with the patched RTL (``make eco-equiv``)
     - equivalent

Trials
~~~~~~

.. list-table:: Trials of the layout stage
   :header-rows: 1

   * - Trial
     - Patch
     - Result
   * - 1, nets matched by function (first generator)
     - 1,174 cells added and 675 removed, 920 frozen nets reused
     - routed with 0 DRC, but not equivalent to the patched RTL (a net
       matched by random-pattern signature alone), and setup at SS missed
       by 333 ps, since the copied byte chain added about 20 unoptimized
       gate levels
   * - 2, whole cones of the changed endpoints (first generator)
     - 5,662 cells added and 979 removed
     - detailed routing held about 550 violations after 18 minutes, stopped
   * - 3, rectification, fold synthesized for area
     - 178 cells added
     - routed clean, setup -67.8 ps at SS: the flag path from the offset
       registers (7 levels, 320 ps from a 175 ps clock-to-output) reached
       the compare gates after the compares
   * - 4, rectification, fold synthesized for delay, input buffers
     - 222 cells added
     - setup +3.0 ps at SS
   * - 5, as 4 with the offset and start registers in SLVT
     - 222 cells added, 10 resized
     - setup +27.5 ps at SS, equivalent to the patched RTL; this is the
       stage that make runs

Trials 3 and 4 were timed at each compare gate's inputs. The compare input
(``B``) had at least +45 ps in every pair, so the fold costs the byte chain
little, and the flag input (``A1``) set the slack.

ECO targets
~~~~~~~~~~~

The targets follow from the change. Each of the 36 compares takes one gate;
the flag of 8 template bytes and the letter test of 8 received bytes take
about 150 to 170 cells from the fold's synthesis, and each register output
with three or more fold loads takes one buffer, at most 77 (64 data, 5
offset, 5 start and 3 flag registers). Repair adds hold buffers on new
paths only. No frozen cell moves or goes, and only the ten offset and start
registers are resized. Every net whose pins change is rerouted: the 36
compare nets and their new outputs, the fold's own nets and the register
outputs that feed it.

.. list-table:: ECO targets of the lane (sign-off goals in ``signoff/check_lane_eco.toml``)
   :header-rows: 1

   * - Figure
     - Target
   * - ``cells_added``
     - at most 300
   * - ``cells_removed``, ``cells_moved``
     - 0
   * - ``cells_resized``
     - at most 10
   * - ``nets_rerouted``
     - at most 450
   * - utilization after routing
     - at most the project's bound of 60%
   * - setup and hold, flat timing included
     - the frozen limits

Sign-off
--------

``make signoff`` runs the ECO stage after the frozen levels, in the same
tree (``make signoff-eco``): the patched lane's synthesis, the ECO layout,
the changed lane's views and the top's GDS merged again, equivalence, the
sign-off command on ``check_lane_eco`` and ``response_checker_eco``, and the
project's checks with the changed lane. Both configurations include the
frozen design's locked limits. The release run (``release-1``, commit
2f5b310) ran it from a clean clone, with the release bars:

.. code-block:: text

   SIGNOFF PASS check_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: The ECO at sign-off (``release-1``)
   :header-rows: 1

   * - Figure
     - Changed lane
     - Frozen lane
   * - setup, func, SS
     - +40.4 ps
     - +46.1 ps
   * - hold, FF (func and shift)
     - +7.9 ps
     - +7.9 ps
   * - setup, func, FF; hold, SS
     - +120.4 ps; +17.8 ps
     - +119.3 ps; +17.8 ps
   * - cells added, removed, moved, resized
     - 222, 0, 0, 10 (targets: at most 300, 0, 0, 10)
     - 
   * - nets rerouted
     - 364 (target: at most 450)
     - 
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes against the frozen routed lane
     - 
   * - cells placed, cell area, utilization
     - 49,353; 8,719.2 um2; 58.7%
     - 49,131; 8,698.1 um2; 58.6%
   * - power (workload, TT)
     - 13.63 mW
     - 13.65 mW
   * - static drop
     - 0.303%
     - 0.303%
   * - synthesized cells of the patched RTL
     - 39,487
     - 39,446
   * - lines, branches; mutants, control mutants
     - 100%, 99.76%; 90%, 80%
     - 100%, 99.75%; 90%, 80%

The sign-off ``equiv`` and ``rtl`` checks compare the changed lane's routed
netlist with the resynthesized patched RTL and with the patched RTL itself.
The sign-off bench of ``check_lane_eco`` is the patched bench: the
directed header-name phases of the section *Tests* run at the end of the
``captures`` test, and the workload flags four lines as header names and
sends a quarter of their letters in the other case. Every test passed, and
the workload still gives 217.69 Gb/s, a template latency of 9 cycles and a
context loop of 4. The seven mutant survivors of ``check_lane_eco`` are the
frozen lane's seven (three of all mutants, four in control logic), at the
patched sources' line numbers; none lies in the fold, and the one in
``lane_compare`` is the frozen capture-mark term ``~tend[k-2]``, listed with
its reason in *Verification of the response checker*.

At the top, ``response_checker_eco`` passed every check with the changed
lane's views in all four places: the frozen table (the top's ports and
netlist, 0 changes against the frozen routed netlist), ``levels`` (the
engine's and the changed lane's sign-off reports of the same tree say
PASS), setup +72.3 ps and hold +10.2 ps, 0 DRC markers, 88.31 mW and a
static drop of 1.258%, as frozen. The project's checks with the changed
lane passed: scan shift (lane 2 of 2 chains, top 12 of 12), four-state
reset (lane 6 of 6 outputs, top 9 of 9), flat timing with the changed lane
in all four places (func SS +19.2 ps and +17.7 ps, func FF +222.2 ps and
+7.9 ps, shift SS +548.4 ps, shift FF +796.9 ps; the worst path inside a
changed lane, ``u_compare.b_data[5]`` to the enable of the comparator's
clock gate ``u_gate_a``, has +39.9 ps), and
the target checks (lane 58.7% routed, 5.2% SLVT, clock tree unchanged).

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Handling
   * - Synthesis removed the per-byte header registers and selects of the
       frozen lane.
     - Source B needs none of them. Source A adds 64 registers in the ECO.
   * - The frozen lane's routed utilization is 58.6% (``make-signoff-1``)
       against the project's bound of 60%, so the ECO has about 280 um2 of
       cell area to spend.
     - The ECO adds about 50 um2, and its figure is measured by the same
       check on its routed DEF (``make eco-targets``).
   * - The spare groups hold 112 gates of fixed types and 8 flip-flops.
     - Not used: the fold's cells are new, placed beside the compares.
   * - The bench flips bit 5 to make mismatches.
     - The workload with flagged lines corrupts letters in another bit.
   * - A letter delimiter in a header-name line closes its field in either
       case.
     - This follows from one equality for the mask compare and the capture
       mark. The capture run tests it.
   * - The per-byte attribution of bit 50 is correct by reading of
       ``lane_window`` and the context path, but no frozen run exercises it.
     - The boundary run tests it, windows and context both.
   * - Source B takes the line of each byte from ``pos`` and
       ``head_after[0]``, not from the split that ``lane_window`` makes.
     - The RTL patch can keep the frozen per-byte attributes as the
       reference of an assertion that both sources agree on every compared
       byte. Nothing else reads them, so synthesis removes them as before.
