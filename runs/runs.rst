Runs
====

Each run takes a level through the flow at the SS corner with its functional constraints. The
figures come from ``build/<level>/place.rpt`` and ``synth.rpt`` of the run, and for the routing runs
from ``cts.rpt`` and the router's log. Hold is a placement estimate with an ideal clock unless the
row says otherwise. Overflow and DRC count are n/a before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (die, utilization)
     - Commit
   * - pipe-1
     - bind_pipe
     - place, abstract
     - 17.7 ps
     - 0.0 ps
     - -7.7 ps
     - n/a
     - n/a
     - 236.4 x 105.3 um, 53.9%
     - uncommitted working tree, 2026-12-22
   * - top-1
     - acamar_nat
     - place
     - -438.3 ps
     - -439,525 ps
     - 35.9 ps
     - n/a
     - n/a
     - 485.9 x 491.1 um, 48.3%
     - uncommitted working tree, 2026-12-22
   * - top-2
     - acamar_nat
     - place
     - -378.2 ps
     - -321,579 ps
     - 23.5 ps
     - n/a
     - n/a
     - 525.1 x 457.1 um, 48.0%
     - uncommitted working tree, 2026-12-22
   * - top-3
     - acamar_nat
     - place
     - -471.6 ps
     - -288,718 ps
     - 23.1 ps
     - n/a
     - n/a
     - 525.1 x 457.1 um, 47.9%
     - uncommitted working tree, 2026-12-22
   * - top-4
     - acamar_nat
     - place
     - -459.9 ps
     - -207,406 ps
     - 23.6 ps
     - n/a
     - n/a
     - 525.1 x 457.1 um, 48.1%
     - e85e68c
   * - pipe-2
     - bind_pipe
     - place, abstract
     - 18.1 ps
     - 0.0 ps
     - -7.6 ps
     - n/a
     - n/a
     - 236.4 x 105.3 um, 53.7%
     - 809285e
   * - top-5
     - acamar_nat
     - place
     - -122.6 ps
     - -4,298 ps
     - 24.0 ps
     - n/a
     - n/a
     - 525.1 x 457.1 um, 48.1%
     - 809285e
   * - route-1
     - bind_pipe
     - detailed route, stopped after 5 passes
     - 4.3 ps (tree)
     - 0.0 ps
     - 3.1 ps at FF (tree)
     - 0
     - 12,208 (pass 4)
     - 236.4 x 106.4 um, 54.1%
     - fec814c
   * - pipe-3
     - bind_pipe
     - place, abstract
     - 23.0 ps
     - 0.0 ps
     - -7.7 ps
     - n/a
     - n/a
     - 236.4 x 106.4 um, 53.3%
     - eb3e46f
   * - top-6
     - acamar_nat
     - place
     - 1.2 ps
     - 0.0 ps
     - 24.4 ps
     - n/a
     - n/a
     - 525.1 x 457.1 um, 49.6%
     - eb3e46f
   * - top-8
     - acamar_nat
     - place
     - 2.6 ps
     - 0.0 ps
     - 24.8 ps
     - n/a
     - n/a
     - 525.1 x 457.1 um, 49.5%
     - 04b3f40
   * - route-5
     - bind_pipe
     - final, GDS, views (uncommitted taller outline)
     - -105.5 ps (extracted)
     - -2,039 ps
     - -4.7 ps at FF (extracted)
     - 0
     - 0
     - 236.4 x 115.0 um, 50.0%
     - eb3e46f with CORE_HEIGHT 113
   * - pipe-4
     - bind_pipe
     - final, GDS, views, whole signoff run (fails)
     - -7.9 ps (extracted)
     - -7.9 ps
     - -58.5 ps at FF (extracted)
     - 0
     - 2 router violations after 40 passes, 864 open nets in the GDS
     - 236.4 x 115.0 um, 49.4% placed
     - d602d54 and the ECO stage of the record's commit (RTL ab5001d)
   * - pipe-5
     - bind_pipe
     - final, GDS, views, whole signoff run (fails)
     - -29.4 ps (extracted)
     - -82.8 ps
     - -32.0 ps at FF (extracted)
     - 0
     - 2 router violations after 40 passes, 1 in signoff's deck
     - 236.4 x 115.0 um, 49.4% placed
     - ed172b1 (RTL ab5001d)
   * - top-9
     - acamar_nat
     - tree, global route; detailed route stopped (DRT-0255)
     - -166.3 ps (global route, after repair)
     - -325,173 ps
     - -3.3 ps at FF (global route)
     - 0
     - n/a
     - 525.1 x 505.2 um, 48.1% placed, 48.8% after the tree
     - b133f31 (RTL ab5001d)
   * - top-10
     - acamar_nat
     - final, GDS (two router passes); whole signoff run not finished
     - -303.9 ps (extracted, after the ECO)
     - -30,099 ps
     - -60.7 ps at FF (extracted)
     - 0
     - 15,902 router violations after pass 1
     - 525.1 x 505.2 um, 48.8% after the tree
     - ed172b1 to the tree, route stage of 7554697 (RTL ab5001d with R23)
   * - pipe-6
     - bind_pipe
     - final, GDS, views, whole signoff run (open: clocks, electrical)
     - +5.9 ps (extracted, after the ECO)
     - 0.0 ps
     - +8.1 ps at FF (extracted)
     - 0
     - 0 router violations after 8 passes, 0 in signoff's deck
     - 236.4 x 115.0 um, 50.2% after the ECO
     - 6876dcf
   * - top-11
     - acamar_nat
     - final, GDS (two router passes), whole signoff run
     - -374.6 ps (extracted, after the ECO)
     - -22,581 ps
     - -28.9 ps at FF (extracted)
     - 0
     - 10,205 router violations after pass 1, 8,894 in signoff's routing check (0 opens)
     - 525.1 x 505.2 um, 48.8% after the tree
     - 6876dcf, GDS streamed again with the merge of b93c989, pipe views of run pipe-6
   * - top-12
     - acamar_nat
     - tree (exploration of the output gate enables)
     - -415.8 ps (after the tree)
     - -21,418 ps
     - -0.5 ps at FF (after the tree)
     - n/a
     - n/a
     - 525.1 x 505.2 um
     - 0681532 with ds_rebuild's gates opened from registers (not committed)
   * - pipe-7
     - bind_pipe
     - final, GDS, views, whole signoff run (open: electrical)
     - +5.6 ps (extracted, after the ECO)
     - 0.0 ps
     - +0.7 ps at FF (extracted)
     - 0
     - 0 router violations after 10 passes, 0 in signoff's deck
     - 236.4 x 115.0 um, 50.2% after the ECO
     - 0671d9a
   * - pipe-8
     - bind_pipe
     - final, GDS, views, whole signoff run: SIGNOFF PASS
     - +5.9 ps (extracted, after the ECO and its reroute)
     - 0.0 ps
     - +0.9 ps at FF (extracted)
     - 0
     - 0 router violations after 9 passes of the ECO's reroute, 0 in signoff's deck
     - 236.4 x 115.0 um, 50.2% after the ECO
     - 288a79a
   * - top-13
     - acamar_nat
     - tree (route stopped for lack of memory beside signoff runs)
     - -168.4 ps (after the tree)
     - -57,617 ps
     - -9.9 ps at FF (after the tree)
     - n/a
     - n/a
     - 525.1 x 505.2 um, 48.8% after the tree
     - 3a2e77a, pipe views of run pipe-7
   * - pipe-9
     - bind_pipe
     - final, GDS, views, tree views (a make from an empty folder)
     - +5.9 ps (extracted, after the ECO and its reroute)
     - 0.0 ps
     - +0.9 ps at FF (extracted)
     - 0
     - final netlist and final.rpt those of run pipe-8
     - 236.4 x 115.0 um, 50.2% after the ECO
     - 05ced76
   * - top-14
     - acamar_nat
     - tree (a make from an empty folder; route under way at the stop)
     - -293.6 ps (after the tree)
     - -72,179 ps
     - +4.3 ps at FF (after the tree)
     - n/a
     - n/a
     - 525.1 x 505.2 um, 48.8% after the tree
     - 05ced76, pipe views of run pipe-9
   * - pipe-10
     - bind_pipe
     - final, GDS, views (a make from an empty folder, the 54% outline)
     - +10.7 ps (extracted, after the ECO)
     - 0.0 ps
     - +5.7 ps at FF (extracted, signoff)
     - 0
     - 0 after 8 router passes
     - 194.9 x 128.0 um, 54.5% after the ECO
     - the commit that adds this row
   * - top-15
     - acamar_nat
     - tree; route stopped in the router's first pass (20,795 violations at 90%)
     - -338.0 ps (after the tree)
     - -126,905 ps
     - -91.5 ps at FF (after the tree)
     - 0
     - n/a
     - 525.1 x 505.2 um, 48.8% after the tree
     - the commit that adds this row, netlist and pipe views of run top-14
   * - top-16
     - acamar_nat
     - place (the pipe of run pipe-10, outline derived again)
     - -41.7 ps
     - -1,730 ps
     - +23.7 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 48.1%
     - the commit that adds this row, netlist of run top-14
   * - top-17
     - acamar_nat
     - place, tree (after the tree -235.6 ps, TNS -212,892 ps, hold +6.0 ps at FF)
     - -95.6 ps
     - -38,715 ps
     - +23.8 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 48.6%
     - b54ecf6, pipe of run pipe-10
   * - top-18
     - acamar_nat
     - place, tree (after the tree -147.0 ps, TNS -95,151 ps, hold -0.6 ps at SS, +2.0 ps at FF)
     - -101.4 ps
     - -45,914 ps
     - +24.7 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 48.7%
     - the queue, key-select and issue-choice changes of a3deb11 without its ``move_seq``, ``rev_map`` and select-bit changes, pipe of run pipe-10
   * - top-19
     - acamar_nat
     - route, eco (routed and extracted: setup -96.8 ps, TNS -14,859 ps, hold -48.9 ps at SS and -41.1 ps at FF; after the ECO stage -87.1 ps, TNS -6,365 ps; after the tree -82.5 ps)
     - -74.3 ps
     - -5,770 ps
     - +24.1 ps
     - none at global route
     - 3 (M3 spacing), 0 antenna
     - 525.1 x 469.3 um, 48.7%
     - a3deb11, pipe of run pipe-10, route on 12 threads
   * - top-20
     - acamar_nat
     - place, tree (after the tree -79.8 ps, TNS -10,805 ps, hold +11.1 ps at SS, +8.3 ps at FF, 2,689 hold buffers)
     - -83.5 ps (-64.4 ps with long wires split)
     - -5,073 ps
     - +24.7 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 48.7%
     - 16eff4a, pipe of run pipe-10
   * - top-21
     - acamar_nat
     - route, eco, final (after the tree -145.2 ps, TNS -33,366 ps, hold +12.3 ps at SS and +8.2 ps at FF, 5,331 hold buffers; routed and extracted -130.5 ps, TNS -20,247 ps, hold -23.1 ps at SS and -22.9 ps at FF; after the ECO stage -130.4 ps, TNS -13,482 ps, hold -20.8 ps and -19.6 ps)
     - -87.7 ps (-87.7 ps with long wires split)
     - -10,907 ps
     - +23.7 ps
     - none at global route
     - 2 (M3 spacing), 0 antenna
     - 525.1 x 469.3 um, 48.7%
     - c8ff433 with the flow of 5d981b4, pipe of run pipe-10, route on 12 threads
   * - top-22
     - acamar_nat
     - place, tree (after the tree -138.1 ps, TNS -20,963 ps, hold +13.4 ps at SS and +8.6 ps at FF, 7,868 hold buffers)
     - -48.3 ps
     - -751 ps
     - +25.4 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 48.7%
     - 9226be3 with the hold margins of 270a13a, pipe of run pipe-10
   * - top-23
     - acamar_nat
     - place, tree (after the tree -62.0 ps, TNS -21,567 ps, hold +22.9 ps at SS and +9.2 ps at FF, 7,639 hold buffers)
     - -37.9 ps
     - -579 ps
     - +24.6 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 48.8%
     - run top-22 with the gate supersets of 5d40e24 and the punt output register's superset (not committed), pipe of run pipe-10
   * - top-24
     - acamar_nat
     - route, eco, final, whole signoff (after the tree -71.9 ps, TNS -9,505 ps, hold +24.6 ps at SS and +9.2 ps at FF, 8,041 hold buffers; routed and extracted -83.0 ps, TNS -5,904 ps, hold +17.4 ps at SS and -0.5 ps at FF; after the ECO stage -36.9 ps, TNS -789 ps, hold +23.2 ps and +7.9 ps)
     - -16.3 ps
     - -448 ps
     - +18.8 ps
     - none at global route
     - 3 (M3 spacing), 0 antenna
     - 525.1 x 469.3 um, 49.0%
     - 7dfdd35 (release 1.0), pipe of run pipe-10, route on 12 threads
   * - top-25
     - acamar_nat
     - place, tree (after the tree -160.3 ps, TNS -5,775 ps, hold +22.5 ps at SS and +8.5 ps at FF, 7,939 hold buffers; port registers to +57.1 ps from the mean)
     - -18.3 ps
     - -255 ps
     - +24.5 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 49.0%
     - 7dfdd35 with the punt output stage fixed in the north channel (an earlier form of the floorplan's output-stage section, not kept), pipe of run pipe-10
   * - top-26
     - acamar_nat
     - place, tree (after the tree -101.4 ps, TNS -65,677 ps, hold +22.6 ps at SS and +8.7 ps at FF, 7,657 hold buffers)
     - -74.5 ps
     - -29,616 ps
     - +19.8 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 49.0%
     - 7dfdd35 with every output stage fixed beside its pins (the floorplan script's FIXED_OUTPUT_STAGES = 1, committed later and off by default), pipe of run pipe-10
   * - top-27
     - acamar_nat
     - place, tree (after the tree -93.4 ps, TNS -16,923 ps, hold +23.4 ps at SS and +9.4 ps at FF, 7,942 hold buffers; port registers -35.4 to +17.7 ps at SS from the mean); its route was stopped in the first pass to free memory for run top-28
     - -132.1 ps
     - -3,685 ps
     - +18.0 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 49.1%
     - f1112b9 (the two-entry downstream output stage, the lookup register's select, the split mode copies, the ref_clk leg, and the punt output register clocked every cycle), pipe of run pipe-10
   * - top-28
     - acamar_nat
     - route, eco, final, signoff by check groups (after the tree -32.3 ps, TNS -1,156 ps, hold +22.5 ps at SS and +8.8 ps at FF, 8,031 hold buffers; routed and extracted -43.2 ps, TNS -1,115 ps, hold +15.4 ps at SS and -10.4 ps at FF; after the ECO stage -14.5 ps, TNS -198 ps, hold +18.9 ps and -5.1 ps, 55 slew pins)
     - -63.4 ps
     - -345 ps
     - +21.1 ps
     - none at global route
     - 4 (M3 spacing), 0 antenna
     - 525.1 x 469.3 um, 49.7%
     - 4c3362e (run top-27's RTL with the punt output register on its gate), pipe of run pipe-10, route on 12 threads
   * - top-29
     - acamar_nat
     - route, eco, final, signoff by check groups (after the tree -46.4 ps, TNS -1,067 ps, hold +23.0 ps at SS and +8.7 ps at FF, 8,755 hold buffers; slew repaired on the global routes, 27 buffers; routed and extracted -42.3 ps, TNS -1,482 ps, hold +18.7 ps at SS and +0.3 ps at FF; after the ECO stage -29.3 ps, TNS -247 ps, hold +22.4 ps and +8.0 ps, 24 slew pins)
     - -77.4 ps
     - -464 ps
     - +19.1 ps
     - none at global route
     - 2 (M3 spacing), 0 antenna
     - 525.1 x 469.3 um, 49.8%
     - 77ee4c7 (M8 and M9 pairs 6.0 um apart, through bus columns between strap pairs, slew repair on global routes, SRAM hold margin), pipe of run pipe-10, route on 12 threads
   * - top-30
     - acamar_nat
     - place; stopped in the tree stage when the R6 change was merged
     - -57.3 ps
     - -8,334 ps
     - +23.2 ps
     - n/a
     - n/a
     - 525.1 x 469.3 um, 49.1% placed
     - 2eb5f4b (age tick handshake, lost pipes answered, per-copy UPF strategies), 70,863 cells synthesized
   * - top-31
     - acamar_nat
     - route, eco, final, signoff by check groups (after the tree -201.9 ps, TNS -17,245 ps, hold +20.6 ps at SS and +8.5 ps at FF, 9,449 hold buffers; slew repaired on the global routes, 18 buffers; routed and extracted -272.4 ps, TNS -11,826 ps, hold +17.0 ps at SS and -1.4 ps at FF; after the ECO stage -225.0 ps, TNS -4,125 ps, hold +22.6 ps and +7.9 ps, 4 slew pins)
     - -104.5 ps
     - -4,329 ps
     - +12.0 ps
     - none at global route
     - 0 after 20 passes, 0 antenna
     - 525.1 x 469.3 um, 50.2%
     - 8fa47ab (age tick handshake, lost pipes answered, R6 under inputs offered every cycle), 75,300 cells synthesized, pipe of run pipe-10 built again, route on 12 threads
   * - top-32
     - acamar_nat
     - route, eco, final, signoff by check groups (signoff's STA -63.8 ps at SS, hold -0.5 ps at FF; drc 57 markers on 520 windows; IR passes) (after the tree -51.3 ps, TNS -3,927 ps, hold +24.2 ps at SS and +6.0 ps at FF, 8,689 hold buffers; slew repaired on the global routes, 9 buffers; routed and extracted -84.1 ps, TNS -6,321 ps, hold +12.6 ps at SS and -8.6 ps at FF; after the ECO stage -63.8 ps, TNS -2,497 ps, hold +21.7 ps and -0.5 ps, no slew pin)
     - -57.8 ps
     - -1,101 ps
     - +24.1 ps
     - none at global route
     - 1 after 35 passes (M3 spacing), 0 antenna
     - 525.1 x 489.2 um, 48.2%
     - 188fe29 (run top-31's RTL; punt output stage fixed under the north channel's mouth, core 488 um tall), 75,300 cells synthesized, pipe of run pipe-10, route on 12 threads
   * - top-33
     - acamar_nat
     - place, tree, route killed for memory in its seventh pass (41 violations after six passes, 46.7 GB) (after the tree -32.2 ps, TNS -2,059 ps, hold +16.7 ps at SS and +3.3 ps at FF, 8,494 hold buffers)
     - -7.3 ps
     - -7 ps
     - +25.4 ps
     - none at global route
     - n/a
     - 525.1 x 489.2 um, 47.5% placed, 48.2% after the tree
     - 79098c6 (run top-32's floorplan; rate held on every seed, registered pipe compare, per-entry second-lookup take, give_open per address), 76,758 cells synthesized, pipe of run pipe-10
   * - top-34
     - acamar_nat
     - route, eco, final (after the tree -32.2 ps, TNS -2,059 ps, hold +16.7 ps at SS and +3.3 ps at FF, 8,494 hold buffers; routed and extracted -29.3 ps, TNS -1,309 ps, hold +17.7 ps at SS and -3.5 ps at FF; after the ECO stage +3.7 ps, hold +19.4 ps and +5.4 ps, no slew pin)
     - -7.3 ps
     - -7 ps
     - +25.4 ps
     - none at global route
     - 1 after 34 passes (M3 spacing), 0 antenna
     - 525.1 x 489.2 um, 48.2%
     - d9e5f54 (run top-33's RTL; V7 vias that reach past an M8 strap taken out of the grid), 76,758 cells synthesized, pipe of run pipe-10, route on 12 threads
   * - top-35
     - acamar_nat
     - place, tree (after the tree -31.8 ps, TNS -342 ps, hold +21.5 ps at SS and +8.5 ps at FF, 8,211 hold buffers)
     - -108.4 ps (to scan_out[0], ideal clock)
     - n/a
     - +23.7 ps
     - n/a
     - n/a
     - 525.1 x 489.2 um, 47.5% placed, 48.2% after the tree
     - 6af739a (run top-33's RTL and grid; head read through four select copies, entry_off picked by the hash), pipe of run pipe-10
   * - top-36
     - acamar_nat
     - route, eco, final, signoff by check groups (after the tree -39.1 ps, TNS -1,957 ps, hold +22.6 ps at SS and +8.7 ps at FF, 8,293 hold buffers; routed and extracted -48.6 ps, TNS -686 ps, hold +17.5 ps at SS and -0.8 ps at FF; after the ECO stage -2.9 ps, TNS -9 ps, hold +23.8 ps and +8.0 ps, no slew pin)
     - -19.7 ps
     - n/a
     - +24.7 ps
     - none at global route
     - 1 after 34 passes (M3 spacing), 0 antenna
     - 525.1 x 489.2 um, 48.4%
     - 402359a (rate mend: inserts ahead of moves' map writes, ten key entries; give-back one-hot by address; the changes of runs top-34 and top-35), 79,595 cells synthesized, pipe of run pipe-10
   * - top-36 mended
     - acamar_nat
     - mend (threshold swaps on run top-36's final database), signoff by check groups
     - +3.3 ps (signoff, SS)
     - 0.0 ps
     - +8.0 ps at FF (signoff)
     - n/a
     - 1 (run top-36's wires)
     - 525.1 x 489.2 um, 48.4%
     - 43050e5 (flow/mend.mk, flow/mend.tcl) on run top-36's build, 26 cells swapped
   * - top-37
     - acamar_nat
     - place, cts (after the tree -39.2 ps, TNS -7,577 ps, hold +18.4 ps at SS and +7.8 ps at FF, 9,971 hold buffers)
     - -37.2 ps
     - -8,610 ps
     - +16.7 ps
     - n/a
     - n/a
     - 525.1 x 489.2 um, 48.1%
     - 7934cb2 (the issue point's rate mend: two lookup registers behind the first, READ ahead of a new lookup and of moves, moves beside second lookups, waiting moves give their entry to a probe, twelve key entries), 84,112 cells synthesized, pipe of run pipe-10
   * - top-37 mended
     - acamar_nat
     - route, eco, final, mend (routed and extracted -45.8 ps, TNS -5,103 ps, hold -6.6 ps at FF; after the ECO stage -21.7 ps, TNS -112.5 ps, hold +2.1 ps at FF, signoff's slack check on the final database the same; mended by 667 threshold swaps and 2 clock cell swaps; signoff's slack check on the mended database -9.7 ps at SS in func, -4.9 ps in half, hold +2.1 ps at FF)
     - -9.7 ps (mend stage, SS)
     - -61.2 ps
     - +2.1 ps at FF
     - none at global route
     - 0 after the 17th optimization pass, 0 antenna
     - 525.1 x 489.2 um, 48.9%
     - this record's commit (flow/mend.mk, flow/mend.tcl) on run top-37's RTL, all stages from an empty folder

Synthesis of the same runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Estimate
     - Flops
     - SLVT
     - Cell area
   * - pipe-1
     - 12,453
     - 22,000
     - 1,987
     - 20.4%
     - 1,671 um2
   * - top-1
     - 38,800
     - 17,000
     - 11,575
     - 11.0%
     - 6,077 um2
   * - top-2
     - 38,395
     - 17,000
     - 11,587
     - 11.4%
     - 6,057 um2
   * - top-3
     - 38,124
     - 17,000
     - 11,651
     - 11.1%
     - 6,063 um2
   * - top-4
     - 40,606
     - 17,000
     - 12,096
     - 10.8%
     - 6,412 um2
   * - pipe-2, pipe-3
     - 12,294
     - 22,000
     - 1,987
     - 21.4%
     - 1,650 um2
   * - top-5
     - 40,441
     - 17,000
     - 12,096
     - 11.2%
     - 6,396 um2
   * - top-6
     - 56,070
     - 17,000
     - 16,467
     - 11.0%
     - 8,811 um2

Records
-------

- ``bind_pipe_place_1.rst``: run pipe-1, the pipe's outline and the forwarding path of finding R9.
- ``acamar_nat_place_1.rst``: runs top-1 to top-3, the top's first placement and its outline.
- ``acamar_nat_place_4.rst``: run top-4, the revised binding control and the pipe's reset arc.
- ``acamar_nat_place_5.rst``: runs top-5 and top-6, timing repair at placement and the late-ready
  paths.
- ``bind_pipe_route_1.rst``: runs route-1 to route-5, the pipe's clock tree, SRAM pin access and
  detailed-route convergence.
- ``bind_pipe_signoff_1.rst``: the pipe's first whole signoff run, on the database of run route-5.
- ``acamar_nat_cts_1.rst``: run top-cts-1, the top's first clock tree and port skew (finding R8).
- ``bind_pipe_route_2.rst``: run pipe-4, the pipe on its routed outline through repair on global
  routes, detailed route, the threshold-swap ECO, fill and GDS, and its whole signoff run.
- ``bind_pipe_signoff_2.rst``: run pipe-5, the ECO stage that keeps the routes, its whole signoff
  run, and the setup lost to the reroute after repair on global routes.
- ``acamar_nat_route_1.rst``: run top-9, the top on its derived outline through placement, the tree
  with copied clock gates and global route, up to the first detailed route.
- ``acamar_nat_route_2.rst``: run top-10, the top to GDS with two router passes, the own checks on
  the final databases, and the part of its first whole signoff run that had reported.
- ``bind_pipe_signoff_3.rst``: run pipe-6, the pipe with the channel-end straps and the second repair
  round, and its whole signoff run.
- ``acamar_nat_route_3.rst``: runs top-11 and top-12, the top on the pipe's early views with a spread
  placement to GDS, the merge fault of the pipe's vias, its whole signoff run, and the clock gates'
  early clock.
- ``bind_pipe_signoff_4.rst``: runs pipe-7 and pipe-8, the leaf-outlier move of the tree, the slew
  step of the ECO stage, and the pipe's first SIGNOFF PASS.
- ``acamar_nat_route_4.rst``: run top-13 to the tree on the register-only gate enables and the
  renamed synthesis, the signoff items of run top-11 that had not reported, and two studies on the
  tree of run top-11.
- ``acamar_nat_route_5.rst``: signoff's routing check of run top-11 run to its end, with a map of
  its violations, runs pipe-9 and top-14 from an empty folder, the late paths of run top-13 after its
  tree, a tree study, and the routed pipe's insertion.
- ``bind_pipe_signoff_5.rst``: run pipe-10, the pipe at its 54% outline with narrow way channels and
  a taller logic strip, and its whole signoff run (SIGNOFF PASS).
- ``acamar_nat_place_6.rst``: the spine placed from its data flow (placement schemes on the netlist
  of run top-14), run top-15 to the tree and into the router's first pass, and run top-16 on the
  pipe of run pipe-10.
- ``acamar_nat_cts_2.rst``: the top's clock tree built by hand (trunk, H-tree, leaf drivers, gate
  copies as leaf cells), judged on the placement of run top-14.
- ``acamar_nat_cts_3.rst``: runs top-17 to top-20 to the tree, the queues' and key store's gate
  enables taken from registers, the tree's slew bound, and the buffer chains of setup repair.
- ``acamar_nat_route_6.rst``: run top-19 routed, the router's convergence on the spread spine, and
  the timing classes on the routes.
- ``acamar_nat_route_7.rst``: run top-21 routed with input hold margins, the gated clamp enable and
  the slew repair of the gate copies' test enables, and the mode register as the start of the
  setup misses; runs top-22 and top-23 to the tree on the mode copies and the gate supersets.
- ``acamar_nat_route_8.rst``: run top-24, the release run, routed to -36.9 ps after the ECO stage
  with hold met, and its whole signoff runs; runs top-25 and top-26 to the tree with output stages
  fixed beside their pins (not adopted).
- ``acamar_nat_route_9.rst``: runs top-27 (to the tree) and top-28 (routed), with the late readies
  and the lookup register's load on data pins and the mode copies split by user; the IR, routing
  and clock checks of run top-24 run alone; flat timing in ``shift``.
- ``acamar_nat_route_11.rst``: run top-31 routed, the first layout of the age tick handshake, the
  answers for lost pipes and the R6 change under inputs offered every cycle, with its checks by group.
- ``acamar_nat_route_12.rst``: runs top-32 (routed) and top-33, the punt output stage fixed at its
  pins, the core at 48% of run top-31's area, and the RTL that holds the rate on every seed and
  shortens the distributor's and reorder buffer's longest paths.
- ``acamar_nat_route_13.rst``: runs top-34 (routed, with the grid's strap-end vias taken out),
  top-35 (a trial of two path changes, to the tree) and top-36 (the rate mend).
- ``acamar_nat_route_14.rst``: run top-36 mended by threshold swaps after routing, its signoff by
  check groups, the clock slew at TT, and a reroute trial with split clock leaf nets (not taken).
- ``acamar_nat_place_7.rst``: run top-37, the issue point's rate mend placed.
- ``acamar_nat_route_15.rst``: run top-37 routed, through the ECO and final stages, and mended with
  clock cell swaps; signoff's slack check on its final database.
- ``acamar_nat_route_10.rst``: run top-29 routed, with the top's denser M8 and M9 grid from a study
  of the drop at the pipes, the through bus columns between strap pairs, slew repair on the global
  routes and the SRAMs' hold margin; signoff's clock check of run top-28.

The RTL changed between the top runs, so their timing is not a comparison of the outline alone.

Pictures
--------

The pictures in ``img/`` are generated. ``make pictures`` draws ``build/<level>/place.png`` with
``flow/picture.py``, and ``bind_pipe_place.png`` and ``acamar_nat_place.png`` are copies of those
for runs pipe-1 and top-3. ``acamar_nat_place_first.png`` was drawn by the same script from a copy of
the database of run top-1, kept before the outline change. ``acamar_nat_place_6.png`` and
``bind_pipe_place_3.png`` are the copies for runs top-6 and pipe-3, and ``acamar_nat_place_8.png``
for run top-8. ``acamar_nat_cts_9.png`` was drawn with the same two scripts from the tree database of
run top-9. ``bind_pipe_final_4.png`` shows the filled pipe of run pipe-4, and ``acamar_nat_cts_10.png`` the
tree database of run top-10. ``bind_pipe_final_6.png`` was drawn by ``flow/picture.py`` from the final
DEF of run pipe-6, ``acamar_nat_place_11.png`` by ``make top-picture``'s recipe from run top-11's
placement, and ``acamar_nat_cts_11.png`` by the same two scripts from its tree database.
``acamar_nat_cts_13.png`` was drawn by the same two scripts from the tree database of run top-13.
``acamar_nat_violations_11.png`` was drawn by ``runs/violation_map.py`` from the violations that
signoff's routing check listed for run top-11. ``bind_pipe_place_10.png``, ``acamar_nat_place_15.png`` and
``acamar_nat_place_16.png`` are ``make pictures``' placements of runs pipe-10, top-15 and top-16, and
``acamar_nat_density_*.png`` and ``acamar_nat_usage_16.png`` were drawn by ``make top-maps``
(``runs/tile_map.py``) from the placements of runs top-14 to top-16. ``acamar_nat_cts_18.png`` was
drawn by ``flow/write_def.tcl`` and ``flow/picture.py`` from the tree database of run top-18, and
``acamar_nat_density_19.png`` and ``acamar_nat_usage_19.png`` by ``make top-maps`` from the placement of
run top-19. ``acamar_nat_route_19.png`` and ``acamar_nat_route_21.png`` were drawn by ``flow/write_def.tcl``
and ``flow/picture.py`` from the routed databases of runs top-19 and top-21, and ``acamar_nat_route_24.png``
by the same two scripts from that of run top-24, and ``acamar_nat_route_28.png`` and
``acamar_nat_route_29.png`` from those of runs top-28 and top-29. ``ir_*.png`` were drawn by ``make ir-maps`` (``runs/ir_tiles.py`` into ``runs/tile_map.py``)
from the voltage files of signoff's IR checks of runs top-24 and pipe-10, and
``ir_acamar_nat_VDD_29.png`` and ``ir_acamar_nat_VSS_29.png`` from those of run top-29.
``acamar_nat_route_31.png`` was drawn by ``flow/write_def.tcl`` and ``flow/picture.py`` from the final
database of run top-31. ``acamar_nat_route_32.png`` was drawn by ``flow/picture.py`` from the final DEF of
run top-32. ``acamar_nat_route_34.png`` and ``acamar_nat_route_36.png`` were drawn the same way from those of runs top-34 and top-36. ``acamar_nat_place_37.png`` is the copy of ``build/acamar_nat/place.png`` (``make top-picture``) for run top-37. ``acamar_nat_route_37.png`` was drawn by ``flow/picture.py`` from the mended DEF of run top-37.
