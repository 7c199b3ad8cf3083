Integration
===========

``acamar_nat`` is the DS-Lite binding engine of one 300 Gb/s slice, and the chip places eight
identical copies of it. Each copy is a hard block of 525.1 x 489.2 um (runs top-32 to top-36) that
holds four copies of the pipe partition ``bind_pipe`` and 35 SRAM macros, on two rails, VDD and the
switchable VDD_PIPE. The top level is not signed off. The current RTL, which mends the reverse map's rate and the
request register's head select, has not been laid out yet. Run top-37, the RTL before those two
mends on the same outline, misses setup at SS after the mend stage (signoff's slack check on the
mended database: -9.7 ps in ``func``, -4.9 ps in ``half``). The figures below are those of run top-36 (commit 402359a, the RTL before that
mend), whose release files are those of the top's mend stage (``build/acamar_nat/mend.*``), which
there swapped the flavour of 26 cells on the last setup paths and kept every outline and wire (the
stage now also swaps clock cells to a slower flavour, where the registers below them allow it); release 1.0 (run top-24, commit 7dfdd35) was built on
an earlier outline and RTL. The items that stand open at hand-off are listed at the end of this note.

Outline and pins
----------------

The long side runs east-west. Pipes 0 and 2 stand against the north edge and pipes 1 and 3
(mirrored, MX) against the south edge, at x 61.3 to 256.3 um in the west and 268.3 to 463.2 um in
the east (final database of run top-32), so the channel between them is 12 um wide. The spine
between the north and south pipes (y 128.5 to 360.7 um) holds the top logic and the three spine
SRAMs. The block routes signals on M1 to M7. M8 and M9 carry the VDD, VDD_PIPE and VSS straps, and
the block's supply pins are its M9 straps.

The floorplan places the signal pins in bit order along each edge, on two layers in turn. West and
east pins stay within the spine's height, and north and south pins within the 12 um mouth of the
channel. Each pin is one rectangle of the layer's wire width (24 nm on M4 and M5, 32 nm on M6 and
M7), 0.2 um deep from the die edge. The span is that of the pin centres along the edge (y on the
west and east edges, x on the north and south edges) in the block's own coordinates.

The table below is generated from the final database of run top-36 (the mended database gives the
same table) by ``openroad -python
flow/integration_tables.py <top database> <pipe database>``, which also writes the chain table of
the Test section. The pins are fixed at the floorplan stage, and later stages do not move them.

===================== ==== ==== ================== ==============
Ports                 Pins Edge Span (um)          Pins by layer
===================== ==== ==== ================== ==============
Upstream header in    514  W    282.064 to 356.560 M4 257, M6 257
Downstream header in  514  W    132.684 to 207.184 M4 257, M6 257
Through bus in        513  W    207.420 to 281.820 M4 257, M6 256
Upstream header out   226  E    319.184 to 356.560 M4 113, M6 113
Downstream header out 540  E    143.676 to 233.424 M4 270, M6 270
Fragment descriptors  66   E    132.684 to 143.376 M4 33, M6 33
Through bus out       513  E    233.628 to 318.924 M4 257, M6 256
Punt stream           131  N    256.332 to 268.188 M5 66, M7 65
clk                   1    N    262.096            M7 1
ref_clk               1    N    262.284            M5 1
pipe_pwr_good         1    N    262.288            M7 1
rst_n                 1    S    256.380            M5 1
ref_rst_n             1    S    256.400            M7 1
scan_en, test_mode    2    S    256.656 to 256.668 M5 1, M7 1
scan_in               41   S    256.956 to 268.140 M5 41
scan_out              41   S    256.912 to 268.112 M7 41
===================== ==== ==== ================== ==============

A header group holds the stream's valid, ready and data pins. The clocks and ``pipe_pwr_good`` stand
in the middle of the punt pins. The through bus has no logic between its two register stages, which
are fixed in columns at a third and at two thirds of the core's width, each bit in the row nearest
its pin. ``thru_out`` therefore follows ``thru_in`` by exactly two ``clk`` edges, in reset too.

Clocks and port budgets
-----------------------

``clk`` (943 ps, 1.06 GHz) and ``ref_clk`` (25 MHz, with no phase relation to ``clk``) enter on the
north edge. ``clk`` is one tree built by hand from its pin down the channel to the spine centre,
with branches to the registers, the SRAMs and the four pipe clock pins. ``ref_clk`` drives only the
age tick divider.

======= ======== ======== =============================================== ======================
Mode    clk      ref_clk  Settings                                        Constraints
======= ======== ======== =============================================== ======================
func    943 ps   40 ns    ``scan_en`` and ``test_mode`` low               ``func.sdc``
half    943 ps   40 ns    As func, with the clamps of pipes 2 and 3 on    ``func.sdc``, ``half.sdc``
shift   5.0 ns   5.0 ns   ``scan_en`` and ``test_mode`` high              ``shift.sdc``
======= ======== ======== =============================================== ======================

The constraints are those of ``constraints/acamar_nat``. In half, the pass inputs of the clamps are
held low, so no path out of pipes 2 and 3 is timed. Both clocks carry 28 ps of setup and 8 ps of
hold uncertainty in every mode. Cells and nets carry 5% early and late derates, and the SRAMs 10%.
Inputs are driven by a BUFx4_ASAP7_75t_R and outputs loaded with 5 fF, and all minimum delays are
zero.

The input and output delays are the chip's share of each path, counted from the mean arrival of
``clk`` at the block's registers. The block keeps the rest of 915 ps (the period less the setup
uncertainty). The header streams are ``us_in_``, ``ds_in_``, ``us_out_``, ``ds_out_`` and
``frag_``, ready pins included.

============================== ====== ========== ========== ========================
Ports                          Edge   Input      Output     Block's share
============================== ====== ========== ========== ========================
Header streams                 W, E   380 ps     420 ps     535 ps in, 495 ps out
Through bus                    W, E   330 ps     330 ps     585 ps
Punt stream                    N      520 ps     520 ps     395 ps
Scan ports, func and half      S      30% of     30% of     The rest
                                      the period the period
Scan and stream ports, shift   all    1,500 ps   1,500 ps   3,472 ps
============================== ====== ========== ========== ========================

In func and half, chains 0 to 39 thus have 282.9 ps outside the block and chain 40 has 12 ns. They
carry nothing in those modes but are still timed. ``rst_n``, ``ref_rst_n`` and ``pipe_pwr_good``
are asynchronous. Each is held to 943 ps from its pin in every mode, without clock latency and
without a hold check. The two crossings between the clocks are bounded in the same way, because the
age tick and the divider's acknowledge enter ``clk`` through synchronizers, and the divider setting
is held in ``clk`` while ``ref_clk`` takes it after its request's synchronizer.

Because the budgets count from the block's own clock arrival, the chip must allow for the insertion
delay of ``clk`` inside the block. On the tree of run top-36 the registers' mean is 510.3 ps at SS
and 312.3 ps at FF, and the 3,157 port registers lie from -15.5 to +22.1 ps around it at SS and
from -12.1 to +12.0 ps at FF, inside the 47 ps of finding R8 (the flow's tree report). The pipes' clock pins are driven so that the pipe's own insertion (192.9 ps at SS,
114.8 ps at FF) ends at that mean. Sign-off's port skew and clock figures for the routed block are
given with the pending items below.

Resets
------

=============== ==== ============================================= ==========================
Reset           Edge Behaviour                                     Minimum length
=============== ==== ============================================= ==========================
``rst_n``       S    Asserted asynchronously, released through a   8 ``clk`` cycles, with
                     two-stage synchronizer on ``clk``. Resets     ``clk`` running
                     every ``clk`` register except the through
                     bus. The top then clears the reverse map and
                     the bitmap, and the pipes clear themselves.
                     ``us_in_ready`` and ``ds_in_ready`` rise at
                     most 300 cycles after the release.
``ref_rst_n``   S    Asserted asynchronously, released through a   4 ``ref_clk`` cycles
                     two-stage synchronizer on ``ref_clk``.
                     Restarts the age tick divider. The epoch
                     keeps its value (finding R12).
=============== ==== ============================================= ==========================

Each reset has its own minimum, and they may be released in either order. The top bench's
``resets`` run applies both at these lengths, alone and together. After ``rst_n`` the configuration
registers hold their reset values, so the block is in ``HALF`` with the clamps on, and the host
brings pipes 2 and 3 into service with the power-up order below.

Power
-----

================ ================== =============================================== ===============
Domain           Supply             Contents                                        States
================ ================== =============================================== ===============
``PD_VDD``       VDD, VSS           The top, its three SRAMs, pipes 0 and 1, the    On in full and
                                    clamps of pipes 2 and 3                         half
``PD_VDD_PIPE``  VDD_PIPE, VSS      ``u_pipe2`` and ``u_pipe3``                     On in full, off
                                                                                    in half
================ ================== =============================================== ===============

The UPF (``upf/acamar_nat.upf``) gives both rails 0.7 V when on and allows two states, full and
half, so VDD_PIPE is not raised while VDD is off. The four pipe copies load the same pipe UPF, and
the top joins their supply pins to the rail of their domain. The isolation strategies describe the
clamps that the RTL already contains, so no isolation cell is inserted. There is one for each copy
of the clamp register, which lists the pipe outputs of that copy's gates and names its output
``clamp_pass[k]`` as the isolation signal, with low sense (copies 0 to 7 on pipe 2, 8 to 15 on
pipe 3). ``make power-upf`` traces the B input of every clamp through buffers and inverters to the
signal of its strategy. All outputs of the block are on VDD, and the chip needs no isolation of its
own for this block.

Clamps
~~~~~~

Every output of pipes 2 and 3 (``req_ready``, ``rsp_valid``, ``rsp_data`` and ``scan_out``, 235 bits
a pipe) passes an AND2x2 on VDD, fixed in the rows under the pipe pin that it serves. The clamp
enable is (clamp request OR NOT synchronized ``pipe_pwr_good``) AND NOT ``test_mode`` (finding
R10), taken from 16 copies of the clamp register, which resets to on.

* A low ``pipe_pwr_good`` closes the clamps on the third ``clk`` edge after it falls (two
  synchronizer stages and the clamp register), without the host. VDD_PIPE must therefore stay up
  for four ``clk`` cycles after ``pipe_pwr_good`` falls.
* The clamp release is refused until synchronized power good has been high for 16 cycles.
* Pipes 2 and 3 are held in reset while the clamps are on, and while synchronized power good is low
  or has been high for less than 16 cycles.
* Meanwhile the top answers every request for those pipes itself, so a loss outside ``HALF`` costs
  their bindings but stops no traffic (Interface, Capacity modes).
* ``test_mode`` opens the clamps.

The four-state clamp simulation drives the outputs of pipes 2 and 3 unknown with the clamps on and
compares every output in every cycle with a run in which they are zero. ``make gate-clamp`` runs it
on the RTL, and ``make gate-clamp-top`` on the top's netlist (``GATE_TOP_DB``) with pipes 0 and 1 as
RTL. It passes on the RTL and on the final database of run top-24. The 16 copies of the clamp
register are scan flops whose scan enable is ``scan_en`` AND ``test_mode`` (finding R10), so
``scan_en`` alone does not open the clamps; on the tree database of run top-19, before that gate,
pipe 2 reached ``scan_out[23]`` at the first shift edge with ``test_mode`` low. Raised alone,
``scan_en`` still opens every clock gate and shifts every other flop, so other state may be lost and
``scan_en`` must be low outside shift. ``make gate-power`` runs the power-down and power-up order below once on the RTL,
with the lost rail as unknown outputs and unknown state, and checks that no output goes unknown and
that every flow keeps its public port. STATUS bit 0 shows synchronized power good but not the 16
cycles of settling, so the host waits 16 cycles after it reads 1, or repeats a release answered
with reason 1.

Power-down and power-up
~~~~~~~~~~~~~~~~~~~~~~~

The host steps ``CTRL`` through its modes with in-band writes, and a refused step is answered with
reason 1 and changes nothing. To turn VDD_PIPE off:

1. The host writes mode ``DRAIN``. Bindings homed in pipes 2 and 3 move to pipes 0 and 1 as their
   flows are seen, and the others age out.
2. When the ``PIPE`` counts of pipes 2 and 3 read zero, the host writes mode ``HALF``.
3. The host sets the clamp request. It is refused outside ``HALF`` or while a request to pipe 2 or 3
   is outstanding.
4. The regulator lowers ``pipe_pwr_good`` and turns VDD_PIPE off.

To turn it on:

1. The regulator raises VDD_PIPE and then ``pipe_pwr_good``.
2. The host releases the clamp once synchronized power good has been high for 16 cycles
   (``STATUS`` bit 0 shows it).
3. Pipes 2 and 3 leave reset (``STATUS`` bit 2) and clear themselves within 264 cycles.
4. The host writes mode ``FILL``, which is refused while the clamps are on. Lookups for pipes 2 and
   3 wait until those pipes have cleared.
5. When the displaced counts of pipes 0 and 1 read zero, the host writes mode ``FULL``.

A flush (``CTRL`` bit 3) ends either transition, at the cost of the remaining bindings, once
``STATUS`` bit 3 reads 0. In half-capacity operation the block carries 265.2 Mpps each way (top
bench, ``test=half``).

Grid and bumps
~~~~~~~~~~~~~~

M8 and M9 straps are 1.8 um wide at an 8 um pitch on both rails. VDD_PIPE straps stand only over
pipes 2 and 3, and two M9 bridges across the spine join them into one net. The supply bumps stand
on a 50 um grid centred on the die, 10 columns by 9 rows, with pads 25 um square. VDD and VSS
alternate, and over pipes 2 and 3 the power bumps carry VDD_PIPE. The map below was written by
``power/bumps.py`` from the top's grid of run top-32 (VDD 37, VDD_PIPE 8, VSS 45 bumps). Columns
start at x 37.548 um, and D is VDD, P is VDD_PIPE and S is VSS, north row first::

    y  444.620  D S D S D S P S P S
    y  394.620  S D S D S P S P S D
    y  344.620  D S D S D S D S D S
    y  294.620  S D S D S D S D S D
    y  244.620  D S D S D S D S D S
    y  194.620  S D S D S D S D S D
    y  144.620  D S D S D S D S D S
    y   94.620  S D S D S P S P S D
    y   44.620  D S D S D S P S P S

The IR analysis feeds each rail at these bumps, so the chip's bumps must stand at the same places.

IR drop
~~~~~~~

The limit is 3% static drop on each rail at 1.25 times peak, which is 2.4% at peak, shared as 1.8%
for the top and 0.6% for the pipe. The figures below are signoff's IR check at peak, at 0.7 V, on
the final databases of the release run (top-24, the check run alone on them) and of run pipe-10,
with the bumps above as sources and each pipe as a load of 48.6 mW, its total in signoff's power
check of run pipe-10. The SRAMs are loaded by signoff's power of their typical-only views, so the
top's figures are estimates in that part. The pipe's feed points lie over ``u_pipe2``, so its
figures hold for the pipes on either rail.

========== ========== =============================== ============= ============= ============
Rail       Power at   Top level (run top-24)          Pipe level    Both levels   Limit at
           peak                                       (run pipe-10)               peak
========== ========== =============================== ============= ============= ============
VDD        162.7 mW   1.48%, 10.3 mV at ``u_pipe1``   0.25%         1.73%         2.4%
VDD_PIPE   97.1 mW    1.83%, 12.8 mV at ``u_pipe3``   0.25%         2.08%         2.4%
VSS        259.8 mW   1.95%, 13.7 mV at ``u_pipe2``   0.22%         2.17%         2.4%
========== ========== =============================== ============= ============= ============

Both levels added hold the limit on every rail, but the top misses its own share of 1.8% on
VDD_PIPE and VSS, so signoff's IR check of the top fails (listed in signoff/pending). Run top-11,
on the earlier outline and bump map, read 1.40% and 1.64% there. The worst points are the centres
of the east pipes, where the analysis draws each pipe's whole current, and only four VDD_PIPE bumps
stand over each east pipe (the requirements allow VDD_PIPE bumps there alone). VDD's 162.7 mW are
the two west pipes (97.1 mW), the SRAMs (16.9 mW) and the standard cells (48.7 mW).

The maps show the worst drop in each tile from signoff's voltage files (``make ir-maps``), white at
0 and dark blue up to the level's share, red at or over it. The pipes are points at the top, since
the analysis gives each a single voltage.

.. image:: ../runs/img/ir_acamar_nat_VSS_24.png
.. image:: ../runs/img/ir_acamar_nat_VDD_24.png
.. image:: ../runs/img/ir_bind_pipe_VDD_10.png
.. image:: ../runs/img/ir_bind_pipe_VSS_10.png

Test
----

``scan_en`` and ``test_mode`` are high while the chains shift, both clocks run at 5.0 ns and the
tester holds both resets high. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
31 are the pipes' own (chain *c* of pipe *p* on bit 8 *p* + *c*), stitched in the pipe after its
global placement. Chains 32 to 39 hold the top's ``clk`` flops and chain 40 its ``ref_clk`` flops,
stitched in placement order after the top's global placement (``SCAN_CHAINS`` in
``flow/acamar_nat.mk`` and ``flow/bind_pipe.mk``). No chain crosses between VDD and VDD_PIPE.

The table is generated by ``flow/integration_tables.py``, which traces each chain through its
buffers on the final database of run top-36 and, inside the pipes, on the final database of run
pipe-10.

======== ======= ======= ======== ======================================================
Chains   Logic   Clock   Rail     Flops in each chain
======== ======= ======= ======== ======================================================
0 to 7   u_pipe0 clk     VDD      248, 248, 249, 248, 248, 249, 248, 249
8 to 15  u_pipe1 clk     VDD      248, 248, 249, 248, 248, 249, 248, 249
16 to 23 u_pipe2 clk     VDD_PIPE 248, 248, 249, 248, 248, 249, 248, 249
24 to 31 u_pipe3 clk     VDD_PIPE 248, 248, 249, 248, 248, 249, 248, 249
32 to 39 top     clk     VDD      2,671, 2,672, 2,671, 2,672, 2,672, 2,671, 2,672, 2,672
40       top     ref_clk VDD      55
======== ======= ======= ======== ======================================================

The top's chains set the shift length, so a full load takes 2,672 shift cycles (13.4 us at 5 ns).
The six flops of the three reset synchronizers (``u_rst_sync``, ``u_ref_rst_sync`` and
``u_ref_rst_clk_sync``) keep their asynchronous reset behind an AO22 scan mux and are on chains of
their own clock: four on chains 32 to 39 and two on chain 40.

Because ``test_mode`` opens the clamps, the chains of pipes 2 and 3 shift only with VDD_PIPE up.
With the rail off, ``scan_out[16]`` to ``scan_out[31]`` carry the outputs of unpowered pipes and
must be masked. The gate-level shift through all 41 top chains and the 8 chains of the pipe
(``make gate-scan``) passes on the final databases of runs top-24 and pipe-10, with the six
synchronizer flops on their chains.

Views
-----

The block is handed over as GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF, the SDC of each
mode and the UPF. The pipe's views are internal to the block, but its netlist, SPEF and SDC come
along, so that the block can be timed as a hierarchy. Every timing figure that depends on the SRAM
macros rests on their typical-only views with a 10% derate, and is an estimate.

``make handoff`` writes the views into ``build/handoff`` from the released databases that ``make
signoff`` leaves in ``build/bind_pipe`` (the final stage's) and ``build/acamar_nat`` (the mend
stage's). It runs no stage of the flow. When a
database, stamp or view of either level is missing, it names the files and stops, and it stops as
well when any step fails. Its steps are stamped like the flow's stages, and the top's sessions run
one at a time, since each holds about 6 GB.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``gds/acamar_nat.gds``
     - The block with its four pipes
     - The top's released GDS (``mend.gds``), in which the pipe's cell is replaced by the pipe's own
       final GDS
       (KLayout). The kit has no layout for the SRAMs, so the cells ``fakeram_256x128``,
       ``fakeram7_256x256`` and ``fakeram7_128x64`` are empty and are filled at the chip.
   * - ``lef/acamar_nat.lef``
     - Pins, an obstruction over every layer, and VDD, VDD_PIPE and VSS on M8 and M9
     - ``write_abstract_lef`` on the released database. The grid's supply pins are on M9 only, so the
       M8 straps of each rail are made pins first.
   * - ``lib/acamar_nat_SS.lib``, ``_TT``, ``_FF``
     - Timing views
     - ``write_timing_model`` in a session for each corner with only that corner loaded, from the
       func SDC without port drivers, as for the pipe's views.
   * - ``lib/estimates.txt``
     - The arcs that rest on a typical-only SRAM view
     - A search of each port's cone for SRAM pins, at the top and behind each pipe port.
   * - ``netlist/acamar_nat.v``, ``netlist/bind_pipe.v``
     - Final netlist of each level
     - ``write_verilog`` on the released database, without fill and tap cells.
   * - ``spef/<level>_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of each level
     - The released stage's extraction. The kit's extraction rules hold one corner, so the TT and FF
       names link to the SS file.
   * - ``constraints/<level>/<mode>.sdc``
     - func, half and shift for the top, func and shift for the pipe
     - ``write_sdc`` after the mode's SDC files are read on the extracted database with the tree
       built, so that the files need neither the repository nor its environment.
   * - ``upf/acamar_nat.upf``, ``upf/bind_pipe.upf``
     - Power intent of both domains, with the clamps as the isolation of the VDD_PIPE outputs
     - Copied from the repository. ``make power-upf`` holds it to the released database.
   * - ``correlation.txt``
     - The views against the database's own timing
     - Measured in the session that writes each view.
   * - ``MANIFEST``
     - Size and checksum of every file
     - Written last.

Times are in ps and capacitances in fF, as in the kit, and the SDC sets no units. Each port budget
counts from the register nearest the mean clock arrival (``-reference_pin``), as at sign-off. The
reasons for the timing exceptions stand in the repository's constraints, not in the written SDC.

Two properties of the views matter at the chip:

- ``write_timing_model`` sets the SDC's derates aside, so the views carry neither the 5% OCV derate
  nor the SRAMs' 10%. A chip derate on cell delays reaches the clock-to-output arcs, but not the
  setup and hold values, which are checks.
- Each clock-to-output arc holds the latest arrival only, so a hold check at the chip against these
  outputs sees them later than they can come.

For the correlation, the four worst stream ports of each kind are taken by slack at each corner, and
the quantity that the view holds is measured on the database for each transition: the setup or hold
margin against the clock pin for an input, and the delay from the launching edge for an output, at the
SDC's load of 5 fF. Each is measured without the derates, as the views are written, and with them, as
sign-off times the block. The table gives the largest difference, the view's value less the
database's, in ps, without the derates and then with them. These figures come from ``make handoff``
on the final databases of ``make signoff``'s build of release 1.0 (runs top-24 and pipe-10), whose
top is not signed off.

========== ================ ================ ======================== =========================
Corner     Setup            Hold             Clock to output, latest  Clock to output, earliest
========== ================ ================ ======================== =========================
SS         0.0 / -44.2      0.0 / -33.0      +12.3 / -32.3            +43.7 / +70.0
TT         0.0 / -32.3      0.0 / -25.2      +8.5 / -24.9             +29.0 / +48.6
FF         0.0 / -26.5      0.0 / -19.8      +6.6 / -21.7             +20.6 / +36.4
========== ================ ================ ======================== =========================

Without derates, the setup and hold values equal the database's to 0.1 ps, and the latest
clock-to-output lies up to 12.3 ps above it. Against sign-off's derated timing, the views are up to
44.2 ps optimistic on setup and 33.0 ps on hold at SS. The earliest clock-to-output at FF comes 36.4
ps before the view's value, which a hold check at the chip must leave as margin. No port arc rests
on an SRAM view: every SRAM sits behind the port registers of both levels, and the only top ports
whose cone reaches a pipe port are the 64 scan ports of the pipes' chains (``lib/estimates.txt``).

Estimates
---------

* The SRAM macros (``fakeram_256x128`` in the pipes, ``fakeram7_256x256`` and ``fakeram7_128x64``
  in the spine) have a typical-only Liberty view, which the SDC of each mode at both levels derates
  by 10% at all corners. Any timing figure of either level that passes an SRAM is an estimate. The
  kit has no layout for them, so their cells are empty in the GDS.
* The top is timed on the pipe's Liberty views, which are written from the pipe's final database
  with its extracted parasitics (run pipe-10 at present) and contain the same SRAM estimate. Until
  the pipe is routed, the top runs on its placed abstract and its tree views. Run top-11 was placed
  and routed on the abstract and timed on the routed views of run pipe-6; run top-24 was built and
  timed on the routed views of run pipe-10. CI's early runs have only the pipe's slow view, which
  then stands for all three corners.
* The macro powers of the IR analysis are the fixed figures of the power plan (2.0 mW per 256x128,
  3.5 mW per 256x256 and 0.8 mW per 128x64 at full rate), not measured.

Open items at hand-off
----------------------

These rows stand in ``signoff/pending``. The top's rows come from signoff's checks, run by group on
the mended database of run top-36, and from the own checks named in them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure and cause
   * - ``acamar_nat:clocks``
     - Clock slew at TT: an own OpenSTA session on the released database and SPEF finds 53 of
       21,435 register clock pins over 60 ps, on 8 leaf nets of clock gates that drive 17 to 24
       registers; the worst, 94.6 ps on ``u_cfg_regs.g_pub[7].base[4]``, is behind an ICGx8DC whose
       net runs mostly on M2 and M3 (25 ps of wire delay to that pin).
       Signoff's clock check was not finished on the mended database; on run top-28 it passed port
       skew in every mode and corner (38.5 ps at SS against 47.15 ps).
   * - ``acamar_nat:routing``
     - The router left one M3 spacing violation, between VSS and a signal net beside the M3 pads of
       a VSS via stack under a spine M7 strap (381.6, 243.0 um).
       A reroute of the finished database with the clock leaf nets split was tried and not taken.
   * - ``flat_timing``
     - Flat timing (the project's own check) of the final database of run pipe-10 and the mended
       database of run top-36 meets setup in every mode (+3.3 ps at SS, as sign-off reads it) and
       misses hold at FF by 1.9 ps on one path from a pipe's output register straight into a top
       register (``u_pipe1/p3_response[203]`` to ``g_queue[1].u_queue.reply[13]``, no top cell
       between), which sign-off, timing the pipe by its Liberty views, reads as met.
   * - ``early/acamar_nat:sdc:derate/func``, ``half``, ``shift``
     - The pipe's typical and fast views are not built in the early runs, so its slow view stands
       for all three corners, where it reads as typical-only.
