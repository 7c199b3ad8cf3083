Run top-29: the top's grid, the through bus columns, slew on the routes and SRAM hold
===================================================================================

Run top-29 is built from synthesis on the pipe of run pipe-10, in a worktree of commit 77ee4c7 with
the project's build folder (``make -f flow/stages.mk LEVEL=acamar_nat LEVEL_DIR=... final``). Its RTL
is that of run top-28. The changes answer four of run top-28's open classes at their causes:

- IR: the M8 and M9 pairs stand 6.0 um apart over the whole die (were 8.0 um), and the bump map
  is written again from the new grid;
- routing: each through bus column is centred between two of the spine's M7 strap pairs, away from
  their via stacks (settings ``SPINE_STRAP_PITCH`` and ``SPINE_STRAP_OFFSET``, read by both the
  floorplan and the grid);
- slew: the route stage repairs slew on the top's global routes with a margin of 20%;
- hold at FF on the bitmap SRAM's address: the tree stage's hold repair gives the SRAMs' clock pins
  20 ps more hold uncertainty.

Grid study
----------

Signoff's IR check of run top-28 read 1.95% of VSS and 1.83% of VDD_PIPE at the east pipes' centres,
against the top's share of 1.8%. To find where that drop arises, the grid stage was run again on run
top-28's floorplan with changed straps, and OpenROAD's ``analyze_power_grid`` was run on each grid
with the pipes' and SRAMs' peak powers as the only loads and the bump map written from that grid as
the sources. On the unchanged grid this gave the same worst drop as the full check (13.7 mV of VSS
at the centre of ``u_pipe2``), so nearly all of the top's drop there is the pipes' own current::

    grid                                             VSS worst   east pipes   west pipes
    M8/M9 pairs 8.0 um apart (run top-28)             1.95%       13.7 mV      12.0 mV
    M7 over pipes 2 and 3 at 2.16 um (was 4.32)       1.76%       12.3 mV      12.0 mV
    M8/M9 pairs 5.6 um apart                          1.41%        9.9 mV       8.9 mV
    M8/M9 pairs 6.0 um apart (adopted)                1.53%       10.7 mV       9.3 mV

With the pairs 6.0 um apart the same study gave 1.39% on VDD_PIPE and 1.18% on VDD. A pitch of
4.0 um was not built, since the deck wants 1 um between M8 or M9 edges longer than 1 um; 6.0 um
keeps 1.2 um. Denser M7 over the pipes gained little, since M7 already crosses every pipe strap.

Stages
------

============================== ===================== =====================
Figure at SS                   run top-28            run top-29
============================== ===================== =====================
Synthesized cells              71,199                71,199
Placed WNS (TNS)               -63.4 ps (-0.34 ns)   -77.4 ps (-0.46 ns)
After the tree, setup          -32.3 ps (-1.16 ns)   -46.4 ps (-1.07 ns)
After the tree, hold SS / FF   +22.5 / +8.8 ps       +23.0 / +8.7 ps
Hold buffers                   8,031                 8,755
Port registers from the mean   -27.0 to +21.2 ps     -24.2 to +23.2 ps
Global route overflow          0                     0
Slew repair on global routes   not run               27 buffers on 16 nets
Router violations, passes      4 after 40            2 after 40
Route stage (12 threads)       59 min                61 min
Routed setup                   -43.2 ps (-1.12 ns)   -42.3 ps (-1.48 ns)
Routed hold SS / FF            +15.4 / -10.4 ps      +18.7 / +0.3 ps
After the ECO stage, setup     -14.5 ps (-0.20 ns)   -29.3 ps (-0.25 ns)
After the ECO stage, hold      +18.9 / -5.1 ps       +22.4 / +8.0 ps
Slew pins after the ECO stage  55 at SS and FF       24 at SS and FF
Utilization (final)            49.7%                 49.8%
============================== ===================== =====================

The stage times were 80 s (synthesis), 163 s (grid), 581 s (global placement), 203 s (placement),
1,973 s (tree), 3,646 s (route), 307 s (ECO) and 306 s (final). A first route of the same database
was killed by the kernel in the router's seventh pass, at 42.7 GB, beside signoff's clock check of
run top-28 (6.4 GB); the router alone peaked at 47 GB in its stubborn-tiles passes (run top-28's at
44.4 GB), so the second was run alone with a 16 GB swap file on the build disk.

The through bus columns stand at x 169.7 and 353.3 um (were 175.2 and 349.9 um), each centred
between two strap pairs. The router left no violation there. Its two remaining violations are M3
spacing to VSS at (510.95, 195.50) and (165.35, 329.42) um, each beside another spine strap pair's
via stack (VSS at 510.83 to 511.37 and 165.23 to 165.77 um), so the via stacks down to the rails
remain the cause wherever pins crowd under a strap.

The reverse map's select net no longer misses slew. The 24 pins over the limit after the ECO stage
are the test enables (SE) of the word gate copies of ``u_us_parse``: one BUFx16f (``load_slew45209``)
drives 55 of them over 348 um of wire, up to 497.0 ps at SS against 320 ps. The tree stage repairs
these nets with the case analysis on ``scan_en`` and ``test_mode`` lifted, but the new repair on
global routes kept it, so this net was left as the tree stage had buffered it. The route stage now
lifts the case analysis around its slew repair too (after this run, not yet run).

Hold at FF is met (+8.0 ps): the bitmap SRAM's address, -5.1 ps on run top-28, is no longer among the
worst endpoints. Setup is worse than on run top-28: the punt output gate's copies from
``punt_ready`` lead with -29.3 ps (five copies from -23.6 to -29.3 ps).

Clock check of run top-28
-------------------------

Signoff's clock check of run top-28 reported when run alone (9,920 s, commit 4c3362e): 21 of 24
items pass. Port skew passes in every mode and corner (38.5 ps at SS against 47.15 ps, worst
``u_us_rebuild.out_word[95]`` 38.5 ps early; 29.5 ps at TT, 24.4 ps at FF; 0 of 3,147 port
registers over), so finding R8 holds on the routed top. Clock slew fails at TT in each mode: 40 of
18,421 clock pins over 60 ps, worst 85.9 ps on ``u_cfg_regs.g_pub[6].base[6]``. That pin's gate
copy (ICGx8DC at 60.2, 237.1 um) drives 24 registers spread over 37.5 x 21.6 um, which the tree
stage's rule for gate copies (at most 24 registers within 40 um) allows.

The same 40 pins and the same worst slew come out of an own OpenSTA session at TT on run top-28's
final database (each register clock pin's ``slew_max_rise`` against 60 ps). On run top-29's final
database that session finds 12 pins over 60 ps, worst 64.1 ps on
``g_queue[3].u_queue.spare_key[102]``. Signoff's clock check had not reported on run top-29 when
this record was written. The next attempt is a smaller cluster for the gate copies, or a split of
any copy whose leaf net misses the slew at TT on the tree's estimate.

Signoff of run top-29
---------------------

Run top-29 had no ``make signoff`` run. Signoff's checks were run by group on its final database in
a worktree of commit 77ee4c7 (``--only``, each group with its own ``--out``)::

    PASS  placement, grid, power, macros
    PASS  ir           VDD 1.532% (10.7 mV, a spine buffer at 269.8, 234.6 um), VDD_PIPE 1.390%
                       (9.73 mV, u_pipe2), VSS 1.534% (10.7 mV, u_pipe3), each within the top's 1.8%
                       (the check fails only on its pending row, which is now removed)
    N/A   antenna      the kit has no antenna rules
    FAIL  drc          one V1.S.2 marker (corner-to-corner V1 spacing) at (212.22, 196.93) um, where
                       a V1 of the clock leaf net clock_tree_wesenw_leaf6_net stands; the deck ran on
                       499 of the die's 2,491 windows
    OPEN  routing      the router's 2 M3 spacing violations (run alone, 3,569 s; a first run beside
                       the other groups lost a tile session to the kernel for memory); no open or
                       short

The worst drop per 10 um tile is drawn in ``img/ir_acamar_nat_VDD_29.png`` and
``img/ir_acamar_nat_VSS_29.png`` (``make ir-maps`` on these voltage files), and the routed top in
``img/acamar_nat_route_29.png``. With run pipe-10's own drop (0.25% on VDD, 0.22% on VSS) both levels
add to 1.78% on VDD, 1.64% on VDD_PIPE and 1.75% on VSS at peak, within the 2.4% that the
requirements' 3% at 1.25 times peak allows.

The timing group (slack, clocks, electrical, corners, parasitics) reported all but its clock check
(3,306 s)::

    PASS  parasitics, corners
    OPEN  slack        func and half SS: 19 of 39,591 register endpoints by -0.17 ns, worst -19.7 ps
                       (punt_ready to u_punt_mux.u_out_gate.u_cell_copy7/ENA); outputs 5 of 1,463 by
                       -0.016 ns, worst punt_data[92] -4.4 ps; TT, FF and shift met; hold met in every
                       mode and corner
    OPEN  electrical   24 pins over the 320 ps slew limit in every mode and corner (worst 490.5 ps at
                       SS, 497.0 ps at FF), all test enables of u_us_parse's word gate copies;
                       capacitance met

Its STA sessions' reports give the rest of the figures::

    mode   corner  setup ps   hold ps
    func   SS        -19.7     +22.4
    func   TT        +71.3     +15.1
    func   FF       +116.6      +8.0
    half   SS        -19.7     +22.4
    shift  SS       +726.0     +22.4

At SS in ``func`` the 24 endpoints that miss, by their start::

    from punt_ready                       8    -19.7 ps   7 output gate copies (ENA), skid_valid
    from u_dist.g_entry[].stored_old     11    -19.3 ps   u_dist.g_key[] waiting and copy, state
    punt_data outputs                     5     -4.4 ps

The queues' head keys behind the pipes' ``req_ready`` (-13.1 ps on run top-28) no longer miss, and
hold at FF is met. Capacitance is met, and neither Liberty nor the SDC limits fanout. The slew misses are the test enables of
``u_us_parse``'s word gate copies described above. The logic group (size, equivalence, the rtl
comparison, structure, crossings, gate-level simulation, and design, bench, coverage and mutants on
the RTL) was stopped to free memory for the others; run top-29's synthesized netlist is the same
file as run top-28's (same MD5 sum), on which that group passed. Signoff's clock check, LVS and
the constraint checks (sdc, constrained, exceptions) had not reported when this record was written.

Own checks on the final databases of runs pipe-10 and top-29: the scan shift through all 41 top
chains and 8 pipe chains (732 s), the clamp simulation on the top's netlist (1,763 cycles, 468
clamp cells, outputs equal to the reference run), the area, channel and SLVT check (utilization
49.8%, SLVT 12.1% of 97,861 cells) and the UPF check pass. Flat timing fails with signoff's
misses and meets the rest (the own IR step was not run)::

    mode   corner  input    output   top      top-pipe  pipe-top  pipe     (setup, ps)
    func   SS      -19.7    -4.4     -19.3    +23.0     +8.4      +10.7
    func   FF      +120.9   +116.6   +320.2   +436.9    +342.3    +321.4
    hold at FF: inputs +31.2, outputs +39.4, top +8.0 ps; shift met at SS and FF

Open after this run
-------------------

- Setup at SS: the distributor's key copies, the punt output gate behind ``punt_ready`` and the
  punt outputs (-19.7 ps, 24 endpoints).
- Slew on the test enables of ``u_us_parse``'s word gate copies (24 pins, up to 497 ps): the route
  stage's slew repair now lifts the case analysis, not yet run.
- Clock slew at TT (12 pins over 60 ps on run top-29 by the own session, 40 on run top-28 by
  signoff): smaller gate-copy clusters.
- The router's two M3 spacing violations beside spine strap pairs, and the V1.S.2 marker.
