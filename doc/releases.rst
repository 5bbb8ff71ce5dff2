Releases
========

A release is a commit whose sources a release run built and judged: ``make
signoff`` on a clean clone with an empty build folder, which builds every
level to GDS, runs the whole sign-off of each level that ships and then the
project's own checks, the hand-off and the fault cases. A step counts as
passed only with exit 0 and, for a sign-off, SIGNOFF PASS. The RTL of releases
1.0 to 1.6 is the one frozen at commit 9920a90 (rtl-freeze), and release
1.7 changes the register file's reset (axi-reset-1). CI ran on a
fresh clone of each release commit with an empty home folder while the
release run shared the machine.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Steps passed, time
     - CI steps, time
   * - 1.0
     - 8c37875
     - release-2
     - 22 of 24, 75 minutes
     - 8 of 8, 1,154 s
   * - 1.1
     - 0cf8cc1
     - release-3
     - 26 of 28, 83 minutes
     - 8 of 8, 811 s
   * - 1.2
     - f9bc806
     - release-5
     - 28 of 30, 72 minutes
     - 8 of 8, 1,052 s (1,075 s on dbbff3e)
   * - 1.3
     - eee5015
     - release-6
     - 50 of 53, 118 minutes
     - 12 of 12, 1,383 s
   * - 1.4
     - 7b6ccaf
     - release-7
     - 60 of 63, 126 minutes
     - 12 of 12, 1,069 s
   * - 1.5
     - 846780e
     - release-8
     - 64 of 67, 125 minutes
     - 12 of 12, 1,058 s
   * - 1.6
     - be35d6e
     - release-10
     - 75 of 75, 150 minutes
     - 12 of 12, 1,151 s
   * - 1.7
     - 761363d
     - release-11
     - 75 of 75, 69 minutes
     - 12 of 12, 569 s

In releases 1.0 to 1.5 the steps that did not pass are the tops' whole
sign-offs, each SIGNOFF OPEN on its M4.W.3 'tool:' row alone, so none of
those releases is signed off. The slices and engines have passed in every
release. Release 1.6 is the first in which every step passed and every
shipping level is SIGNOFF PASS, and release 1.7 the first whose release
run applied sign-off's release bars.

Release 1.0
-----------

The first release ships both revisions of the 900 MHz block: the base, and
the second revision that cedes the south strip to the packet buffer with
every west, east and north pin at the base's coordinates. The slice and the
engine passed their whole sign-offs. The two tops were OPEN on 2,064 and
1,507 M4.W.3 markers, all on memories' supply pins, which our marker check
confirmed. Every own check passed: floorplan and scan, scan shift, the
four-state reset, SLVT share, insertion and skew, flat timing in both modes
and the pin comparison of the revisions (257 pins in DEF and LEF).

A first release run, release-1 on commit c7ff0f8, passed 22 of 24 steps.
Besides the base top's OPEN, the second revision's sign-off failed its
record check, because eight of its figures had never been recorded. They
were recorded in commit 8c37875, and release-1's layouts were equal to the
working build's, so nothing else moved.

Left open:

* the M4.W.3 'tool:' rows of both tops
* the hand-off SDCs computed their port budgets with the sign-off command's
  helpers, so a chip needed those helpers to read them
* the top's timing models had not been compared with the routed top
* the release run left out the early sign-off and the slice's placed
  equivalence proof, which CI runs

Release 1.1
-----------

No layout changed. Every final DEF of release-3 equals release-2's.

* The hand-off SDCs are written from a timing session on each routed
  level, one file for every level, mode and corner, with the budgets
  resolved to numbers and reference pins, so they need no helper. ``make
  check-handoff-sdc`` found 13,520 port figures equal to the project's
  constraints within 1 ps (handoff-sdc-1).
* ``make check-handoff-model`` compares the top's SS and FF models with the
  routed top port by port (handoff-model-1).
* Every memory entry of the sign-off configurations names the kit's LEF and
  Liberty as a black box. This third attempt at the M4.W.3 rows changed
  nothing (top-fix-3).
* The second revision's higher VDD drop was traced to its horizontal
  straps, which moved 1.08 um with the core's lower edge (ir-trace-2). The
  layout was kept.
* Build stamps count paths from the checkout, and floorplan and placement
  have stamps too.

Left open:

* the M4.W.3 rows
* ``s_axil_aclk`` hung on the root net of the ``clk_axi`` tree, so the
  north neighbour's load moved every ``clk_axi`` register's clock. The
  model took that clock at 0 fF early and 184 fF late, and its latest
  ``clk`` insertion was 784.5 ps against the block's 504.3 ps at SS, with
  AXI4-Lite clock-to-output up to 332 ps late (handoff-model-1). The
  integration notes asked the chip to balance its clock to the block's
  figures and to keep the load on the pin under 92 fF.
* the model drops the constraints' exceptions into the ``s_axil_aresetn``
  synchronizer and times that input more tightly than the block

Release 1.2
-----------

* ``s_axil_aclk`` has a buffer of its own, fed from the divider's output
  ahead of the ``clk_axi`` root buffer and placed beside the pin after the
  tree is built (aclk-port-1). Synthesis, placement and the tree are 1.1's,
  and the tops were routed again. The SDC generates ``s_axil_aclk`` from
  ``clk`` by two. The model's latest ``clk`` insertion fell to 472.4 ps at
  SS, and the M4.W.3 markers of the base top to 1,960.
* The model check runs at SS, TT and FF on both figures of every port.
  ``gsch_top.model_context.tcl`` gives a chip the AXI4-Lite link's
  two-cycle relation, and ``make check-handoff-model-context`` times the
  link of a model in its chip context against the routed top
  (handoff-model-2, handoff-model-3).

The run before, release-4 on commit dbbff3e, passed 27 of 30 steps. The
context check's fault case failed in its harness, which counted six listed
differences that no port matched once the multicycle paths were gone. The
harness was mended in f9bc806, and no check of the design failed.

Left open:

* the M4.W.3 rows
* The models missed the AXI4-Lite inputs' hold in their chip context with
  the interface's minimum input delay of 0, while the routed tops met it.
  A model cannot credit the clock path that ``clk_axi`` and the forwarded
  clock share, which costs 22 to 39 ps on every AXI4-Lite slack. The
  integration notes asked a chip for at least 14 ps of minimum input delay
  on these inputs at FF.
* The model asked 48.6 ps (60.9 ps in the second revision) more setup of
  ``s_axil_aresetn`` at SS than the block, because it drops the ``-to``
  exceptions into the synchronizer.

.. list-table:: Release 1.2 models: least AXI4-Lite input hold slack in ps, minimum input delay 0, model in its chip context (block in brackets, handoff-model-3)
   :header-rows: 1

   * - Top
     - SS
     - TT
     - FF
   * - base
     - 14.53 (48.69)
     - -2.99 (23.70)
     - -13.50 (9.07)
   * - second revision
     - 8.15 (42.58)
     - -2.10 (24.72)
     - -13.25 (9.42)

.. list-table:: Release 1.2 models: ``s_axil_aresetn`` in ps, base and second revision (handoff-model-3)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, model, and block without its ``-to`` exceptions
     - -223.81, -226.62
     - -181.90, -183.73
     - -159.55, -161.23
   * - setup, block with its exceptions
     - -272.38, -287.49
     - -221.65, -230.12
     - -186.65, -192.09
   * - hold, model and block
     - 380.35, 399.90
     - 296.65, 307.94
     - 251.06, 258.34

Release 1.3
-----------

Release 1.3 adds the 1.0 GHz speed grade, ``gsch_slice_1ghz``,
``gsch_engine_1ghz`` and ``gsch_top_1ghz``, built from the frozen RTL by the
base's make targets with ``GRADE=1ghz``, with constraints, sign-off
configurations and locked limits of its own. Its partitions keep the cores
of RTL freeze, synthesis offers SLVT, hold repair keeps each level's setup
margin, the partitions keep 35% of the period for their ports, and the
top's AXI4-Lite inputs keep 40 ps more hold, so that the grade's model
meets their hold at FF in its chip context (29.6 ps, handoff-1ghz-1). The
grade's slice and engine passed their whole sign-offs, and its top was
OPEN on 1,948 M4.W.3 markers (grade-1, release-6).

The base and the second revision are unchanged. ``make check-base-defs``
found their final DEFs equal to release 1.2's. That record comes from a
rebuild of release 1.2's sources (commit 8d9137e), because release-5's own
build folder no longer existed.

Left open:

* the M4.W.3 rows of three tops
* the 900 MHz models still missed the AXI4-Lite inputs' hold, and the
  request for 14 ps of minimum input delay stood
* The grade's views carry the base's names (``gsch_top``, library
  ``gsch_top_ss`` and so on), so the integration notes asked a chip to load
  one grade's views, never both.
* CI took 1,383 s, above the 20 minutes aimed at. The grade's three early
  sign-offs take about four of them.
* not run: a whole sign-off under another seed of the drc windows (the deck
  ran on 111 of the top's 551 windows), and the grade's CI testbench step,
  which runs only with an RTL patch for the grade

Release 1.4
-----------

Release 1.4 ships ECO 1 on the 900 MHz tops of both revisions (eco1-1). The
ECO is a script on the released routed tops. It adds a hold buffer
(``HB3xp67`` or ``HB4xp67``) at the D pin of each of the 39 AXI4-Lite
capture registers whose hold from an input was short of the margin that
the specification derives, legalizes only the new cells and routes only
their 78 nets. The ECO levels ``gsch_top-eco1`` and ``gsch_top-rev2-eco1``
have sign-off configurations of their own with the locked limits and a
``[frozen]`` table on the released final DEF, and they are the shipping
views of both revisions. The release 1.2 tops are rebuilt only as the
ECO's start.

* The models meet every AXI4-Lite input's hold in the chip context at SS,
  TT and FF with a minimum input delay of 0 (least 28.7 ps at FF in the
  base, 31.6 ps in the second revision, handoff-eco1-1), and the request
  for 14 ps of minimum input delay is withdrawn.
* The model's ``s_axil_aresetn`` setup now equals the block's, because the
  ECO's buffer makes the same register's path the worst on both sides.
* The models' AXI4-Lite input setup and hold arcs moved by the buffers'
  delay (up to 52.7 ps at FF, 74.9 ps at TT and 115.9 ps at SS), every
  other arc by 1.3 ps at most, and the cell area grew by 3.9 um2.
* New checks: ``check-eco1-defs`` and ``check-eco1-model`` compare each
  ECO'd DEF and model with the released one, ``check-grade-defs`` holds the
  grade's final DEFs to release 1.3's, and the context check holds every
  AXI4-Lite input's model hold to 0 or more, each with a fault case.
* The testbench step runs eight jobs. At four it took 1,070 s of a 1,700 s
  CI run beside a whole sign-off.

In release-7 the ECO'd final DEFs equal eco1-1's byte for byte, the
release 1.2 tops' equal release 1.2's and the grade's equal release 1.3's.

Left open:

* the M4.W.3 rows of the three tops (1,960, 1,507 and 1,948 markers)
* The release 1.2 tops were not signed off again. Their pending rows and
  configurations stay, and their own checks (``check-clock``,
  ``flat-timing``, ``checks-rev2`` and the marker checks) ran on the ECO'd
  tops instead.
* The grade's views still carry the base's names. They get names of their
  own after release 1.4 (integration notes, Names in the views).
* not run: a whole sign-off under another seed of the drc windows, and the
  grade's CI testbench step, which printed that it was not run

Release 1.5
-----------

Release 1.5 changes no layout. The 1.0 GHz grade's hand-off views carry
names of their own (handoff-names-1): ``gsch_top_1ghz``, ``gsch_slice_1ghz``
and ``gsch_engine_1ghz`` in the netlists, LEF, Liberty, GDS, DEF, SPEF and
SDCs, with Liberty libraries named ``LEVEL_1ghz_CORNER``. A hand-off step
renames the views that the layout writes, and every existing hand-off check
runs on the renamed ones. The two revisions keep ``gsch_top``, since the
second replaces the base in the next stepping.

* New checks: ``check-handoff-names`` loads the base's and the grade's
  views into one router session at each corner and both GDS into KLayout,
  and fails on a name that both define with different content.
  ``check-shipping-defs`` holds the final DEFs of every shipping level to
  release 1.4's. Each has a fault case.
* The README is short, the release history is in this document, and the
  single targets are in `Building and checking <build.rst>`__. The design
  review's state of the cover, the integration notes and the specification
  now give release-7's figures and say what ran where.

In release-8 the seven shipping levels' final DEFs equal release 1.4's,
every hand-off view of both revisions and the grade's views before
renaming equal release-7's byte for byte, and every figures line of the
sign-off equals release-7's. Both grades in one library: 253 structures
shared and equal, none differs.

Left open:

* the M4.W.3 rows of the three tops (1,960, 1,507 and 1,948 markers,
  unchanged with sign-off 1.6d)
* the release 1.2 tops, rebuilt only as the start of ECO 1, are not signed
  off again
* The names check compares definitions as text and reads only the top GDS
  files. The SPEF and DEF design names rest on the renaming step's own
  counts.
* not run: a whole sign-off under another seed of the drc windows, and the
  grade's CI testbench step, which printed that it was not run

Release 1.6: ECO 2
------------------

Release 1.6 is commit be35d6e, signed off by the release run release-10.
ECO 2 (commits 7515157 to ab59bc4) redraws one via of the partitions'
supply grid in both grades, so that the tops pass drc with the memories
as black boxes (eco2-1). The via from the M5 stripes to the memories'
M4 supply pins keeps its two cuts and its M5 part, and its M4 part becomes
0.264 x 0.082 um, inside the 0.096 um pin. 602 vias changed in each slice
and 2,628 in each engine. The ECO 2 tops are the release 1.5 tops
unchanged, streamed around the ECO'd partitions. The ECO 2 levels are the
whole sign-offs of ``make signoff`` and the source of the hand-off, and
the ECO 1 tops, the grade's top and the unECO'd partitions are still built
but no longer signed off.

* New checks: ``check-eco2-target`` holds each ECO'd partition's DEF to
  its released one, and ``check-eco2-top-defs`` the tops' DEFs to release
  1.4's record. Each has a fault case.
* The clock check's two ``clk_axi`` figures were explained: the insertion
  is the latest late arrival and the skew line the mean of early and late,
  as sign-off measures (integration notes, Clocks). The script was right
  and is unchanged.

The release run release-9 on ab59bc4 failed every ECO 2 sign-off on its
record item alone (and a top's levels item on its partitions' reports),
since ``runs/signoff.csv`` had no row for the new levels. drc passed at
all three tops. The rows are recorded afterwards by whole runs with
``--record``, and each of those seven runs was SIGNOFF PASS.

The release run release-10 on be35d6e, which holds those rows, passed 75
of 75 steps: the seven ECO 2 levels SIGNOFF PASS, and every own check and
fault case. Its figures equal release-9's, and its hand-off views equal
release-9's byte for byte. Against release 1.5 the partitions' DEF, odb
and SPEF, the tops' GDS and the base engine's SS and FF Liberty differ,
for the reasons that release-9's record gives; every netlist and LEF is
equal.

release-10 ran its sign-offs without sign-off's release bars
(``--release``). The seven levels were then run whole with ``--release``
on release-10's clone and build, and all seven were SIGNOFF PASS; without
their own testbench the slices catch 90.0% of the mutants (release-10-bars).
From the next commit on, ``make signoff`` gives ``--release`` to every
whole sign-off.

Left open:

* a whole sign-off under another seed of the drc windows; the windows
  that release-10 drew are 111 of 551 at the base and the grade and 99 of
  493 at the second revision
* the ECO 2 tops have no [frozen] table, since sign-off refuses a start
  that is the final layout itself; ``check-eco2-top-defs`` holds their DEFs
  to release 1.4's record instead
* the ECO's M4 part is 0.264 x 0.082 um, not the first design's 0.216 x
  0.072 um, which cannot hold the via's two cuts (eco2-1), and the via keeps its generated name, which still
  says 96
* the kit's deck does not flag a V4 cut with no M4 enclosure on one pair
  of sides (a 0.216 x 0.082 um part passed on a probe), so it would not
  have caught a too-narrow M4 part
* carried over from 1.5: the names check's limits, and the release 1.2
  tops, which are not signed off

Release 1.7: AXI reset of the register file
-------------------------------------------

Release 1.7 is commit 761363d, signed off by the release run release-11.
``s_axil_aresetn`` itself now clears the register file's ``bvalid``,
``rvalid`` and held write and read (commit d6df204), so both valids are low
from the first edge that samples the reset and a reset of one edge drops a
waiting response without offering it again (axi-reset-1). The testbench's
axi_reset run checks it and failed on release 1.6's RTL. The same
testbench counts the refill figure per message pulled, 17.21 cycles.

The tops were laid out again in both revisions and the grade from the
same scripts, ECO 1 added 39 hold buffers to each 900 MHz revision again,
and ECO 2 streams the new tops around the unchanged ECO 2 partitions. The
partitions' DEFs equal release 1.6's byte for byte. The DEF records are
now release 1.7's (``runs/release-1.7-*-defs.sha256``), and the rows of
``runs/signoff.csv`` for the seven levels come from whole runs with
``--record`` on the new build.

* Three hand-off checks failed first on the new tops, and their lists of
  allowed differences now carry the causes that the reports gave: the
  grade's model and chip context on ``s_axil_aresetn``'s setup (the
  model's worst path is the synchronizer, whose maximum delay it drops),
  and ``s_axil_bvalid``'s coupling after ECO 1 (0.054 fF, bound 0.07 fF for
  that port). The SDC fault case of the grade accepts the line of all
  paths with the port's own slack (axi-reset-1).
* ``make signoff`` gives ``--release`` to every whole sign-off.

The release run release-11 on 761363d, with ``--release`` on every whole
sign-off, passed 75 of 75 steps: the seven ECO 2 levels SIGNOFF PASS, and
every own check and fault case. Every final DEF equals release 1.7's
records, and every hand-off view equals axi-reset-1's byte for byte. Under
the release bars the slices and the tops catch 90.0% of the mutants
without the slices' own testbench.

Left open:

* a whole sign-off under another seed of the drc windows (111 of 551 at
  the base and the grade and 99 of 493 at the second revision)
* the ECO 2 tops have no [frozen] table; ``check-eco2-top-defs`` holds
  their DEFs to release 1.7's record instead
* the bound of 59 cycles from a completing arrival to the message's last
  descriptor (interface specification, Grants) is derived from the RTL,
  and no testbench run measures it
* carried over from 1.6: the ECO's M4 part and generated via name, the
  kit deck's V4.M4.EN.1 gap, the names check's limits, and the 900 MHz
  tops before ECO 1, which are not signed off

