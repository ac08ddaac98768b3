Sandomierz-XTA releases
=======================

Release 1.7
-----------

Release 1.7 (commit ``11d4c55``) mends the top's result port at a fabric
reset and lays the top out again, from release 1.6 (commit ``d543568``). The
partition, the pins and every other function at the ports are release
1.6's. In release 1.7:

* the record that the host has taken a RESULT packet's last word is a flag
  of the fabric side (``res_taken`` in ``xta_fab_if``) that toggles at that
  take and that the fabric reset leaves as it is. The packet builder frees
  the buffer when the synchronized flag differs from its own count, also
  after the fabric reset has ended the packet, so a packet taken in full
  just before a fabric reset is not sent again, and one whose last word is
  still offered at the reset is sent again in full, as in release 1.6. The
  core reset clears both sides. The flag replaces release 1.6's idle flag of
  the result port;
* the stream cases of a fabric reset after the take, at seven points of the
  first fabric cycles with one, two and four channels, pass, and fail on
  release 1.6's RTL (``make check-stream-cases-release16``, in ``make ci``);
* a buffer beside the flag that closes the command port, put in once the
  clock tree stands, drives the flag's far loads, so ``cmd_ready`` still
  falls within 2 ns of ``core_rst_n`` (1.383 to 1.535 ns at the slow corner);
* the new layout brings ``core_clk``'s mean insertion delay to 2.132 ns,
  against 2.174 ns in release 1.6 and 2.137 ns in release 1.5, and a step
  of the repair on routes turns a converter port's delay cell back into a
  buffer where it would drive a long wire below the inputs' setup target
  (two ports in this layout, ``adc_pair0[10]`` and ``[22]``).

The top is not signed off. Its draw of mutants catches 23 of 30 against 26
in both whole runs, as in release 1.6, and the pending list gives it as a
fault of the command. Release 1.0 is the last release signed off at both
levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - PASS in the release run (run 168, 30 checks), release 1.3's partition
     - setup +0.436 ns, hold +0.088 ns, 22,548 cells, 899.52 x 1,542.24 um
   * - ``xta_top``
     - FAIL in the release run (run 168): mutants only (30 checks passed), in the pending list as a fault of the command
     - setup +0.751 ns, hold +0.130 ns, shift +3.234 ns; 21,818 cells synthesized, 485,274 um2; 3,697.92 x 1,882.44 um

The layouts, views and figures come from runs 166 and 167 and from the
release run (run 168): ``make signoff`` with ``SIGNOFF_FLAGS=--release``,
``make handoff`` and ``make check-lef-pins`` from a clean checkout of commit
``ba8f350``, which differs from the release commit only in documents and
run records.

Release 1.6
-----------

Release 1.6 (commit ``d543568``) mends three faults of the top's streams and
lays the top out again, from release 1.5 (commit ``969a8f8``). The partition, the pins and
every other function at the ports are release 1.5's. In release 1.6:

* an ABORT that meets an idle block reaches no unit. The decoder's strobe
  is qualified by the sequencer's ``meas_active`` in its own cycle, so a
  RESULT packet that waits in the second buffer behind a stalled one is
  sent, where release 1.5 dropped it without an error;
* a result buffer is freed once the host has taken the packet's last word.
  The fabric side's output register reports that it is empty through a flag
  that a fabric reset clears to busy and that reaches the packet builder one
  stage ahead of the read pointer, so a fabric reset while the host stalls
  the last word sends the packet again in full;
* ``cmd_ready`` and the command FIFO's write also need a flag on
  ``fab_clk`` that ``core_rst_n`` clears at once and a two-stage
  synchronizer sets again (``u_core_alive_sync``). The layout places the
  flag and the gate of ``cmd_ready`` at the pin, and ``cmd_ready`` falls
  1.177 to 1.303 ns after ``core_rst_n`` at the slow corner, against up to
  three fabric cycles in release 1.5, when the port took up to two more
  words;
* a whole-top bench of the three cases (``make check-stream-cases``) passes,
  and fails on release 1.5's RTL (``make check-stream-cases-release15``,
  in ``make ci``), and ``make reset-to-fire`` holds the fall of
  ``cmd_ready`` to 2 ns;
* ``make ci``'s floorplan check requires the top's scan chains, and the
  specification and the interface note state eleven rules as the design
  keeps them (trigger hold-off and end of detection, the transform's cycle
  count, when a reply counts as sent, the command FIFO at a stopped clock,
  replies at a fabric reset, the saturating trigger count, the transform
  count's reset value, a command cut twice, unused header bits and ABORT
  during a measurement).

The top is not signed off. Its draw of mutants catches 23 of 30 against 26
in both whole runs (24 in release 1.5's run 157 on the same draw), and the
pending list gives it as a fault of the command, as for releases 1.3 to
1.5. Release 1.0 is the last release signed off at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - PASS in the release run (run 165, 30 checks), release 1.3's partition
     - setup +0.436 ns, hold +0.088 ns, 22,548 cells, 899.52 x 1,542.24 um
   * - ``xta_top``
     - FAIL in the release run (run 165): mutants only (30 checks passed), in the pending list as a fault of the command
     - setup +0.691 ns, hold +0.139 ns, shift +4.026 ns; 21,787 cells synthesized, 485,350 um2; 3,697.92 x 1,882.44 um

The layouts, views and figures come from runs 163 and 164 and from the
release run (run 165): ``make -k signoff SIGNOFF_FLAGS=--release``, ``make
handoff`` and ``make check-lef-pins`` from a clean checkout of commit
``1274743``, which differs from the release commit only in documents and
run records.

Release 1.5
-----------

Release 1.5 (commit ``969a8f8``) moves the remote trigger's comparisons
behind the converter input registers and lays the top out again, from
release 1.4 (commit ``b7e4b01``). Its function at the ports is release
1.4's, FIRE_LOW included, and the bench, its vectors and the power windows
are release 1.4's. In release 1.5:

* release 1.4's patches are folded into ``rtl/``, ``model/`` and ``tb/``, and
  FIRE_LOW is an ordinary register of the decoder on a scan chain. The
  metal-only change and its configuration stay in release 1.4's commit;
* each pair's front end (``xta_pair_input``) registers the raw word with the
  threshold and the previous lane 3 and compares in the next cycle, and the
  sequencer's decision lets the late flags select between outcomes formed
  from its own registers (specification, section Trigger pipeline, design
  review H1 to H8). Both are proved equal to release 1.4's logic, the front
  end on every edge after a reset and the sequencer register for register
  (``make check-trigger-release14``);
* every converter input meets its register through one delay cell, with
  +2.422 ns of setup at the slow corner against +0.555 ns, and idle with
  every converter bit switching rises by 0.957 mW over the bench's idle,
  against 4.489 mW (runs 155 and 157);
* the clock tree stage leads each top SRAM's clock over its read-data flops
  by at least 0.30 ns (run 156), and the fabric reset synchronizer stands
  among the clears it releases, with the tree balanced on the extraction
  rules' estimates, which takes ``fab_clk``'s skew from 0.115 to 0.054 ns
  (run 160);
* the partition is release 1.3's, its GDS byte-identical and its views
  unchanged, and the top's abstract keeps release 1.4's pins shape for
  shape. Every mask of the top is new;
* new checks cover the kit's density rules and a stricter copy of its
  antenna deck on the release GDS, the earliest and latest delay from
  ``core_rst_n`` to ``pulse_fire``, and a fabric reset at each cycle of a
  CONTROL write in a unit bench of its own (design review F1 and F11).

The top is not signed off. Its draw of mutants catches 24 of 30 against 26
(23 in run 156 on the same draw), the seven survivors being release 1.4's
seven changes, and the pending list gives it as a fault of the command, as
for releases 1.3 and 1.4. Release 1.0 is the last release signed off at
both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - PASS in the release run (run 158, 30 checks), release 1.3's partition
     - setup +0.436 ns, hold +0.088 ns, 22,548 cells, 899.52 x 1,542.24 um
   * - ``xta_top``
     - FAIL in the release run (run 158): mutants only (30 checks passed), in the pending list as a fault of the command
     - setup +0.702 ns, hold +0.156 ns, shift +3.823 ns; 21,832 cells synthesized, 482,108 um2; 3,697.92 x 1,882.44 um

The layouts, views and figures come from run 157 and from the release runs
(run 158): ``make -k signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and
``make check-lef-pins`` from clean checkouts of commit ``35c21d8`` and of
the release commit, which differs from it only in documents and run
records.

Release 1.4
-----------

Release 1.4 (commit ``b7e4b01``) adds CONTROL bit 3, FIRE_LOW, which
inverts ``pulse_fire`` for an active-low pulse driver, as a metal-only
change of release 1.3 (commit ``98c50ad``). In release 1.4:

* the specification defines FIRE_LOW, its reset value of 0, its readback in
  status word 0 bit 3 and what ``pulse_fire`` shows around resets, writes
  and in ``shift`` mode, with the board's gating of an active-low driver
  (design review F1 to F12);
* the RTL, model and testbench are release 1.3's with the patches in
  ``eco/fire_low/``, applied by make to a copy under ``build/``; the bench's
  FIRE_LOW phases fail on release 1.3's RTL and release 1.3's bench passes
  on the patched RTL (run 145);
* the change file ``eco/fire_low/top.eco`` makes the register, the four
  exclusive ORs and the status bit from 16 spares of the top, and the stage
  routes its 36 nets on Metal2 to Metal4 with every other net's wiring held
  (runs 144 and 147 to 151);
* the masks to remake are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
  Metal5, TopVia1 and TopMetal1. Every base layer, Metal1, TopVia2, TopMetal2,
  every cell and its place, the pins and the partition are release 1.3's;
* the timing views differ from release 1.3's in the arcs from ``core_clk`` to
  ``pulse_fire[3:0]``, and the abstract's pins are identical.

The changed top is not signed off. Its draw of mutants catches 23 of 30
against 26, release 1.3's six survivors and one that the command set aside
on release 1.3's top, and the pending list gives it as a fault of the
command, as for release 1.3. Release 1.0 is the last release signed off at
both levels.

The layouts, views and figures come from the release run (run 154): ``make
-k signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make
check-fire-low-lef`` from a clean checkout of commit ``2630e8c``. The release
commit differs from that checkout only in run records, documents and the
reason text of the changed top's pending row.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - PASS in the release run (run 154, 30 checks), release 1.3's partition
     - setup +0.436 ns, hold +0.088 ns, 22,548 cells, 899.52 x 1,542.24 um
   * - ``xta_top`` (changed, ``xta_top_fire_low.toml``)
     - FAIL in the release run (run 154): mutants only (31 checks passed), in the pending list as a fault of the command
     - setup +0.555 ns, hold +0.114 ns, shift +3.786 ns; 0 cells added, removed, moved or resized; 36 nets routed again; every base layer unchanged

The release run's first top run also failed the record check, because the
row of ``runs/signoff.csv`` lacked the count of timed endpoints. The row was
completed (commit ``a5d8fa8``, which changes no input of the build), and the
top's sign-off was run again with the release bars on the release run's
build.

Release 1.3
-----------

Release 1.3 (commit ``98c50ad``) readies the block for metal-only changes
after tape-out and shortens the core clock tree, on the RTL and testbench of
release 1.2 (commit ``5f1b75c``). In release 1.3:

* both levels carry islands of spare cells, inserted after global placement
  on a grid over the free rows: 28 islands of 19 cells in each partition and
  35 islands of 15 cells at the top, with every standard cell within 120 um
  of an island, inputs tied and outputs open (runs 132 and 133);
* ``make metal-eco-channel`` and ``make metal-eco-top`` make a change from
  the spares on the final database and route only the changed nets, and
  ``make eco-checks-*`` fails on any changed base layer and proves the new
  netlist equal to its start; the trial replaced a buffer by two spare
  inverters at each level (runs 138 and 139);
* the top's ``core_clk`` runs through a trunk of its own from the pin to the
  four partition pins, on wide Metal5 and TopMetal1, the partition's tree
  may use inverters, and the fabric tree has a stem beside its root (runs
  128 to 131), so the mean insertion of ``core_clk`` at the slow corner is
  2.125 ns against 2.739 ns (run 141);
* the clock gates that synthesis adds over cleared registers take
  ``scan_en`` OR the inverted clear on their test enable, like the gates of
  the RTL, and ``make check-reset-start`` runs both levels' netlists from
  random starts with the resets held from time zero (runs 135 and 136,
  design review G1);
* ``make mutant-proofs`` proves two window rules on the top's RTL with the
  partitions as boxes, and the readers' side of the top's mutant 30 (run
  137).

The spare cells, the trunk and the held-open gates were reviewed in the
specification before their layout was judged (design review E1 to E13).
No RTL changed, and the function is that of release 1.2.

The top is not signed off. Its draw of mutants catches 24 of 30 against 26,
and the command's own proofs of the survivors end at CPU limits that its
``patience`` does not raise (run 140), which the pending list gives as a
fault of the command. Release 1.0 is the last release signed off at both
levels.

The layouts, views and figures come from the release run (run 142):
``make -k signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
clean checkout of commit ``4a513b0``. The release commit differs from that
checkout only in run records, documents and the two change files of the
metal-only trial on the release's layouts (run 143).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - PASS in the release run (run 142, 30 checks)
     - setup +0.436 ns, hold +0.088 ns, 22,548 cells, 899.52 x 1,542.24 um
   * - ``xta_top``
     - FAIL in the release run (run 142): mutants only, in the pending list as a fault of the command
     - setup +0.555 ns, hold +0.114 ns, 22,494 cells, 3,697.92 x 1,882.44 um, 1.96:1

.. list-table:: Release 1.3 against release 1.2 (typical corner for power, slow for insertion)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - idle, standard cells
     - 5.362 mW
     - 5.400 mW (0.7% above)
   * - single pair
     - 18.792 mW
     - 18.826 mW (0.2% above)
   * - full load
     - 88.489 mW
     - 88.815 mW (0.4% above)
   * - spare-cell leakage
     - \-
     - 0.47 uW
   * - ``core_clk`` mean insertion, skew
     - 2.739 ns, 0.442 ns
     - 2.125 ns, 0.285 ns
   * - ``fab_clk`` mean insertion, skew
     - 1.019 ns, 0.061 ns
     - 0.946 ns, 0.115 ns
   * - flat func setup, fast hold, shift setup
     - +0.378, +0.108, +3.364 ns
     - +0.350, +0.091, +3.756 ns
   * - top utilization
     - 64.9%
     - 65.9%

Release 1.2
-----------

Release 1.2 (commit ``5f1b75c``) mends what stopped the top's sign-off in
release 1.1 (commit ``4bd8e95``) where the design allows, at release 1.1's
idle power. Release 1.1 had the partition signed off, but the top failed its
release run on the mutant score, on gate simulation from one random start
and on its record (run 121). In release 1.2:

* every clock gate of the RTL is open while its domain's reset is asserted,
  through the gating cell's test enable, so gate simulation passes every run
  from every start at both levels, and the layout's scan step keeps those
  test enables;
* the synchronized core reset is released through one stage for each
  partition and one for the top's own logic, on the same edge, and layout
  builds every net of 64 clears or more as a tree, so flat shift-mode setup
  is +3.364 ns against +1.803 ns (runs 123 and 124);
* the top's clock roots stand beside their pins, which brings the clock
  pins' loads back to 11.5 to 13.4 fF (run 122), and the command framing
  counter has a clock gate of its own;
* the top's repair after the clock tree aims 0.5 ns of setup and 0.15 ns of
  hold (run 125);
* the testbench gains the run ``reset_release`` and a check, in every run,
  that no port accepts a transfer before its side leaves reset, and
  ``tb/run.sh`` checks the partition interface's rules on all four
  partitions in every run;
* the hand-off carries standalone SDC of both modes and shift-mode timing
  models at three corners (HANDOFF PASS, 40 checks);
* the kit's extra DRC rules ran to the end on both levels, and its density
  rules once (run 126).

The RTL changes name their reasons in the README, section What is closed and
open. The clock gate and reset changes were reviewed before the layout
(design review G1 to G13). The function is unchanged.

The top is still not signed off. Its draw of mutants catches 24 of 30
against 26. The survivors change nothing at the top's ports, and sign-off's
bench may not reach inside the design, so no run can catch them. Four are
proved unobservable and two are open (verification notes, section Surviving
mutants).

The layouts, views and figures come from the release run (run 127):
``make -k signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
clean checkout of commit ``a387d20``. The release commit differs from that
checkout only in run records and documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - SIGNOFF PASS, 30 checks
     - setup +0.419 ns, hold +0.108 ns, 22,542 cells, 900.00 x 1,542.24 um
   * - ``xta_top``
     - SIGNOFF FAIL: mutants only (24 of 30 against 26, pending)
     - setup +0.477 ns, hold +0.164 ns, 22,488 cells, 3,699.84 x 1,882.44 um

Release 1.1
-----------

Release 1.1 (commit ``4bd8e95``) recovers idle power. Release 1.0 (commit
``5d5c3b9``) held idle
at 14.1% of the full load against the 15% of the requirements, because an
idle channel still clocked its SRAMs, every register at their pins and its
configuration and bin-index registers, and the top clocked its own registers
on the other side of the partition ports. In release 1.1:

* the partition's five SRAMs, their pin registers and their read-data
  registers take the clock of one memory gate, which opens exactly at the
  edges at which one of them loads;
* the configuration, bin-index and window registers at both sides of the
  partition ports load through gates opened by their strobes;
* placement sweeps repair cells left without a load, and every layout stage
  stops on a cell that drives nothing, which removes the unloaded inverter
  of release 1.0;
* the top's floorplan reads its feed points from the sign-off configuration
  and checks them against the grid, so both use the same points;
* the top's repair on routes aims at 0.5 ns of setup slack.

The testbench and its vectors are those of release 1.0, and the function is
unchanged. The specification's clock structure was reviewed before the RTL
changed (design review C1 to C11).

The layouts, views and figures come from the release run (run 121):
``make -k signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean
checkout of commit ``4448bbf``, which held the partition's record of run
119 and still release 1.0's record of the top. The release commit differs
from that checkout only in run records and documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - SIGNOFF PASS, 30 checks
     - setup +0.408 ns, hold +0.093 ns, 22,495 cells, 900.00 x 1,542.24 um
   * - ``xta_top``
     - SIGNOFF FAIL: mutants and gate simulation (both pending), and the record
     - setup +0.409 ns, hold +0.090 ns, 22,589 cells, 3,699.84 x 1,882.44 um

The partition is signed off. The top is not: its open items stand in the
pending list and in the README, section What is closed and open.

.. list-table:: Release 1.1 against release 1.0 (typical corner, routed, whole block)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - idle, standard cells
     - 12.750 mW, 14.1% of the full load
     - 5.854 mW, 6.5%
   * - single pair
     - 27.7% of the full load
     - 21.4%
   * - full load, standard cells
     - 90.189 mW
     - 89.738 mW
   * - setup, partition / top (sign-off, func)
     - +0.455 / +0.391 ns
     - +0.408 / +0.409 ns
   * - hold, partition / top (sign-off)
     - +0.093 / +0.115 ns
     - +0.093 / +0.090 ns
   * - flat, func setup / hold / shift setup
     - +0.394 / +0.103 / +2.503 ns
     - +0.413 / +0.068 / +1.803 ns

Every project script passed in the same run: floorplan, scan and
TopMetal2 checks, scan shift through all 20 chains, four-state simulation
of the RTL and both netlists, power ratios, IR maps, equivalence of both
routed netlists, flat timing in both modes at both corners and the six
mutant proofs. ``make handoff`` built and read back every view.

The views are those of release 1.0, made and read back by ``make handoff``
(section Release 1.0 below). The integration notes give the new clock
insertion delays and the gates that the chip sees.

Its known limits are listed in the README, section What is closed and open.
The main ones are the top's two open sign-off items, the shift-mode margin
lost on the core reset, and the idle figure with the converter inputs
switching.

Release 1.0
-----------

Release 1.0 delivers the Sandomierz-XTA block, ``xta_top``, with its four
copies of the hardened channel partition ``xta_channel``. The design is the
RTL frozen at commit ``75e171e`` with one change since, the command
decoder's hold after ABORT. The layouts, views and figures come from the
release run (run 116): ``make signoff SIGNOFF_FLAGS=--release``, ``make
handoff`` and ``make handoff-cases`` from a clean checkout of commit
``6f90e25``, with the run records of commit ``2e1e7f1``. The release commit
differs from those only in run records and documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - SIGNOFF PASS, 30 checks
     - setup +0.455 ns, hold +0.093 ns, 22,493 cells, 900.00 x 1,542.24 um
   * - ``xta_top``
     - SIGNOFF PASS, 31 checks
     - setup +0.391 ns, hold +0.115 ns, 23,188 cells, 3,699.84 x 1,886.22 um

The pending list is empty, and every project script passed in the same run:
floorplan, scan and TopMetal2 checks, scan shift and four-state
simulations, power ratios (idle 14.1%, single pair 27.7% of the full
load), IR maps, equivalence of both routed netlists, flat timing (setup
+0.394 ns, hold +0.103 ns) and the mutant proofs. The README gives every
target with its figure, and ``runs/`` the record of each run.

``make handoff`` writes the views of each level into ``build/handoff/xta_top``
and ``build/handoff/xta_channel`` and reads each one back with the tool that
will use it (20 checks).

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing models, functional mode, one session a corner
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
   * - routed netlist without fill cells
     - ``LEVEL.v``
   * - parasitics, one file a corner
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``
   * - constraints by mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``

The integration notes give the pin map, supply hook-up, clocks, resets,
scan, keep-outs and what the chip must time flat. The power notes give the
power at idle, single pair and full load and the IR drop of each level.

Its known limits were these:

* Idle power is 14.1% of the full load against 15%, and glitch power is not
  counted.
* The kit's density rules were not run, and the GDS has no metal fill. The
  release bars leave the kit's extra DRC rules out at this size. They passed
  in the top's whole run of run 115.
* Six mutant survivors have neither a test nor a proof (verification
  document, section Surviving mutants).
* The timing models carry the functional mode only. Shift mode across the
  partition boundary must be timed flat.
* The three SPEF files of a level hold the same nominal parasitics, since the
  kit gives one set of extraction rules.
* A command behind an ABORT is decoded 17 cycles later than it would
  otherwise be (interface document, section Where requests meet).
