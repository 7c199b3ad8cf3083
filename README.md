# acamar-nat

acamar-nat is the DS-Lite binding engine of an AFTR gateway ASIC: it keeps the bindings between
subscriber flows and public IPv4 address and port, rewrites upstream IPv4-in-IPv6 headers and
downstream IPv4 headers at 530 Mpps each way, and plans tunnel fragments. It is built in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C) as a top level `acamar_nat` that places four copies of the hardened
partition `bind_pipe`, with 35 SRAM macros. Pipes 2 and 3 sit on the switchable rail VDD_PIPE.

![Top level routed and mended (run top-37, the RTL before the engine and request register mends)](runs/img/acamar_nat_route_37.png)

The design is not signed off, and the current RTL has not been laid out yet. It mends two faults
of the RTL of run top-37. In `DRAIN` and `FILL` the reverse map's engine fell behind a run of new
bindings, so that the upstream reorder buffer filled and the upstream input lost slots in about
one run in 240 of the R6 workload. The engine now starts ops two cycles apart on alternate macros,
and the downstream read goes beside it on the other macro. And each pipe's `req_ready` selected
the data inputs of all the head registers of its request queue, the path on which run top-37
misses setup. Head and spare are now two slots and a pointer, so `req_ready` steers the pointer
and the flags alone. The plan lists both under RTL freeze and outlines. The flow now also gives
ref_clk registers far from their leaf driver a leg of buffers, and the mend stage moves the
drivers of leaves over the clock slew limit to a faster flavour. The current RTL synthesizes to
82,323 top cells.

Run top-37 (pictured, the RTL of commit 7934cb2 and the flow of commit 8d2a69e) is recorded in
`runs/acamar_nat_route_15.rst`. It routes with no global-route overflow, no router violation and
no antenna net. Signoff's slack check on its mended database reads -9.7 ps at SS in `func`
(16 endpoints) and -4.9 ps in `half` (7 endpoints), with hold met (+2.1 ps at FF); on the final
database, before the mend stage, it read -21.7 ps in both, the figure of the flow's final report.
The two setup items stand in `signoff/pending`. Signoff's other checks and the own checks of
`make signoff` have not been run on run top-37. The partition `bind_pipe` is signed off at its
54% outline as run pipe-10 (setup +10.7 ps at SS, hold +5.7 ps at FF, 27 checks passed), and its
stages rebuild from the committed files with the same figures.

The RTL before the rate mend (commit 402359a) was laid out as run top-36, recorded in
`runs/acamar_nat_route_14.rst`: after its mend stage signoff read setup +3.3 ps at SS and hold
+8.0 ps at FF; it failed clock slew at TT on 53 register clock pins, flat timing missed hold at FF
by 1.9 ps, and the router left one M3 spacing violation. Release 1.0 (commit 7dfdd35, run top-24)
and the earlier runs are recorded in `runs/`.

Each open item stands in `signoff/pending` with its figure and cause. The table gives the state of
each target with the run or check that measured it.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk at SS, pipe | 0.943 ns | +13.3 ps after the tree, -13.7 ps routed, +10.7 ps after the ECO stage (signoff, extracted); hold +5.7 ps at FF (met) | run pipe-10 |
| clk at SS, top | 0.943 ns | current RTL (run top-37): after the mend stage -9.7 ps at SS (the flow's timing of the mended database, TNS -61.2 ps), +112.9 ps at TT, +160.6 ps at FF; hold +19.6 ps at SS, +13.7 ps at TT, +2.1 ps at FF (met); signoff on the mended database -9.7 ps at SS in `func` (16 endpoints) and -4.9 ps in `half` (7 endpoints), hold +2.1 ps at FF, and on the final database -21.7 ps in both (23 endpoints); the RTL before the rate mend (commit 402359a) met it as run top-36 after its mend stage, signoff: setup +3.3 ps at SS in `func` and `half`, hold met in every mode and corner; release 1.0 (run top-24): signoff -59.7 ps at SS (71 endpoints), hold met | runs top-24 (`make signoff-top`), top-36 mended (signoff by check group), top-37 (`make top-mend`, signoff `--only slack` on the final and mended databases) |
| Port skew at SS and FF (finding R8) | 47 ps | signoff's clock check on run top-28: 38.5 ps at SS, 29.5 ps at TT, 24.4 ps at FF (0 of 3,147 port registers over, every mode); the flow's tree report of run top-36: -15.5 to +22.1 ps at SS and -12.1 to +12.0 ps at FF around the mean | runs top-28, top-36 |
| Upstream rate, all pipes | 530 Mpps | 530.5 | top bench, `test=workload` |
| Downstream rate, all pipes | 530 Mpps | 530.2 | top bench, `test=workload` |
| Rates in half capacity | 265 Mpps | 265.2 up, 265.2 down | top bench, `test=half` |
| Upstream rate held in DRAIN and FILL (finding R6) | one header each way every two cycles (530 Mpps), as 2,000 input acceptances in every 4,000 cycles | met on the current RTL: 2,000 input acceptances each way in every 4,000-cycle window from each input's first acceptance after the mode write, in `FULL`, `DRAIN` and `FILL`, on seeds 1 to 1,000 of `test=rate` (400 flows bound in `FULL`, flushed and bound again, both inputs offered a header every cycle from the write, one new flow in ten upstream drawn at random, every output ready) and on seeds 1 to 300 of `test=burst` (the same with eleven new flows in a row 48 headers after the write to `DRAIN` and 72 after `FILL`). The RTL of run top-37 fails `test=burst` on every one of seeds 1 to 20 (worst upstream windows 1,992 to 1,997) and passes `test=rate` on seeds 1 to 1,200. With the source offering one header every two cycles, `test=modes` holds 530.2 Mpps each way in `DRAIN` and `FILL` | top bench `test=rate,burst` (seed 23 in CI), `make rate-seeds RATE_SEEDS=1000` and `RATE_TEST=burst RATE_SEEDS=300`, `test=modes` |
| Lookup latency | 8 cycles | 4 | pipe bench, `test=workload` |
| Cells, pipe / top | 12,500 / 56,000 planned, ceiling twice that | 12,181 / 82,323 synthesized on the current RTL (84,112 on run top-37, 79,595 on run top-36 before the issue point's rate mend, 76,758 on runs top-33 and top-34, 70,931 on run top-24) | runs pipe-10, top-24, top-34, top-36, top-37, the flow's synthesis of the current RTL |
| Utilization, pipe / top | 54% / 48% | 54.5% / 48.4% on run top-36, final and mended (48.2% on runs top-32 and top-34) on the 488 um core | runs pipe-10, top-32, top-34, top-36, `make power-area` on runs top-32 and top-36 |
| Die area, pipe / top | 24,990 / 265,600 um2 | 24,947 / 256,898 (194.9 x 128.0 and 525.1 x 489.2 um) | runs pipe-10, top-32 |
| SLVT share, pipe / top | 32% | 16.8% / 10.5% on run top-36, final and mended (26 cells more SLVT; 11.5% on run top-32) | runs pipe-10, top-32, top-36, `make power-area` |
| Coverage, lines and branches | 90% | pipe 100% / 100%, top 99.55% / 99.08% | `signoff run --only coverage` |
| Mutants killed, top / pipe | signoff's bar | 27 of 30 with one proved equivalent (control 18 of 20) on the current RTL / 30 of 30 (control 90%); the top's survivors are listed below | `signoff run --only mutants` |
| Static IR, both levels added, at 1.25 x peak | 3% (2.4% at peak; top 1.8%, pipe 0.6%) | signoff at peak on run top-36 (the pipes at 48.57 mW each, 260.5 mW in all): top VDD 1.26%, VDD_PIPE 1.38%, VSS 1.55% (the top's IR check passes); on run top-32 1.67%, 1.38% and 1.55%; with run pipe-10 (0.25% VDD, 0.22% VSS) the two levels stay under the 2.4% at peak; release 1.0 (run top-24): VSS 1.95% and VDD_PIPE 1.83% at the top, over its 1.8% share; own step: pipe 0.28% at peak on VDD (final, run pipe-10), the top's own step not run on runs top-28 to top-36 | runs top-24, top-32, top-36, pipe-10, signoff `--only ir`, `make power-ir` |
| Clamp and reset four-state simulations | no unknown output | RTL: pass, and the power-down and power-up order passes end to end; top netlist: passes on the final databases of runs top-24, top-29, top-31, top-32 and top-36 and on run top-36's mended database (1,763 cycles, 468 clamp cells), where every flop of `u_pipe_power` shifts only with `test_mode` high (design review R10), and its damaged copy with the clamps off fails | `make own-final` of release 1.0, `make gate-clamp-top` on runs top-29, top-31, top-32 and top-36 |
| Scan shift through every chain | all chains | 8 pipe chains and 41 top chains (the six synchronizer flops on their chains) pass on the final databases of runs pipe-10 and top-36 (958 s) and on run top-36's mended database (1,628 s), and before on runs top-24, top-29 and top-31 | `make gate-scan` on run top-36 |

The draw follows the RTL. On the current RTL it holds one mutant that signoff proved equivalent and
three survivors. `port_alloc.sv:375` (the bitmap's next row after a port is freed, inverted) only
changes which bitmap row a later refill reads first. The earlier rate run, which drew new flows only
into rows with a free way and sent traffic after the mode write's reply, caught it on seed 11. The
rate run with new flows drawn at random passes with it on seeds 1 to 100. The bench's `scarce` run
(run after `config`) offers both inputs every cycle in `FULL` with half the upstream headers on one
address whose lowest 800 ports are bound, and holds 2,000 acceptances in every window on the RTL.
It fails on a copy of the RTL with the whole next-row value inverted (worst upstream window 1,956
to 1,998 on seeds 1 to 10), but passes with signoff's mutant, which inverts one bit inside that
logic, so the mutant still survives.

The other two surviving top mutants were traced by simulating each one against the RTL of commit 4c3362e
with every top output printed whenever it changes. Neither changes a port value that the interface
document defines, so no test was added for them:

- `pipe_power.sv:68` (one clamp copy of pipe 3 held open) leaves response bits 21:0 of pipe 3
  unclamped, while its valid bit stays clamped. The one difference seen was in `ds_out_data`
  while `ds_out_valid` was low, after a power-good loss with a lookup in flight.
- `pipe_clamp.sv:12` (a scan bit of pipe 2's clamp inverted) acts on `scan_out`, which the RTL ties
  low until the flow stitches the chains, so no RTL test can reach it. The gate-level scan shift
  of the top's final netlist passes pipe 2's chains through these clamps, but it was not run on
  this mutant.

The bench's `rate` run in CI takes seed 23. A control mutant of the issue point,
`distributor.sv:480` (one entry's term inverted in the search for the move that gives its entry
to a probe), survives on the current RTL. On the RTL of run top-37 the rate test's script
(`tests/rate/rate_seeds.py`) on a copy of the RTL with that mutant found seed 23 the one of seeds
1 to 96 on which it lost a slot (1,999 upstream in `FILL`). With the faster map engine the bench's runs
(seed 23 of `rate,burst` among them) pass with it, and no test kills it yet.

The other control mutant of the top that survives on the current RTL is `move_seq.sv:168` (`state[s] ==
SLOT_SEND_OUT` stuck at 0 in the search for moves to drop). That search drops a `MOVE_OUT` whose
old home has left service, and a pipe leaves service only with a mode step to `HALF`, which is
refused while a move is in progress. So the branch is not reached from the ports, and the bench's
`ownership` run, whose last phase now drops `pipe_pwr_good` of the old home under a held move in
`DRAIN`, passes with and without the mutant. The phase checks that the move ends while the rail
is down, that `HALF` is refused until then, and that no binding is lost or doubled. It also kills a
mutant of `pipe_count.sv:29` that the bench missed before.

The `ownership` run's stale-report case needs the sweep to report a moved flow's new entry after
the flow's second move has started and before its `MOVE_IN`. The second header is sent 116 cycles
after the age report of a marker binding eight rows ahead. On commit b19d583 the case passes for
delays of 113 to 120 cycles on every seed tried, a shorter delay lets the `MOVE_IN` come first
(no report) and a longer one lets the report come before the move (a downstream punt), and either
order fails the case. It rests on two timings of the build (an idle pipe sweeps an entry every four
cycles, and the `MOVE_IN` follows the move's start within a few cycles) and fails rather than
passes if either changes. A copy of the RTL whose `MOVE_IN` leaves the waiting report live fails it.

These weaknesses of the bench and the design were found by probes and are not yet closed:

- The bench judges a new flow punted with reason 7 on an address with a free port as a failure,
  while the interface allows it until a held port's give-back has reached the pool. Runs that bound
  1,023 of an address's 1,024 ports tripped that check on the RTL, so the `scarce` run stops adding
  flows at 990 bindings.
- The rate run's exchange rule for two new flows that meet on a row's last free way also covers
  moves and late `MOVE_OUT`s, but only the exchange of two inserts occurred in 400 seeds.

- The `modes` run's older figure is taken from the output times of the words counted in a window
  of 1,000 cycles, so the difference in latency between the first and the last of them (10 to 25
  cycles) enters it at about 0.5 Mpps a cycle. The run now also paces both sources at one offer
  every two cycles for 4,000 cycles and counts the accepted words (the held figure), and checks
  that the output keeps up within the hold's twelve headers. The `workload` run still uses output
  times; its held count read 530.2 on nine seeds of ten in a scratch copy.
- The `modes` run's live set now counts a flow from its first header, so a flow whose header is
  still queued in the bench is refreshed. Seeds 1 to 100 pass (12 of them failed before).

The six flops of the three reset synchronizers (`u_rst_sync`, `u_ref_rst_sync`,
`u_ref_rst_clk_sync`) keep their asynchronous reset, which no scan flop of the kit has, so the flow
puts an AO22 scan mux ahead of each and links it into a chain of its own clock (first built in run
top-22).

Every timing figure that passes an SRAM rests on typical-only SRAM views with a 10% derate, and is
an estimate. The top of run top-24 was built and timed on the pipe's routed views of run pipe-10.
The IR row gives signoff's figures at peak and the project's own estimate, each with the run that made it.

## Layout

    doc/        specification: plan, interface, integration, design review
    rtl/        SystemVerilog, one module per file
    tb/         testbenches of both levels
    model/      Python reference model and Murphi models
    constraints/ SDC by level and mode
    flow/       OpenROAD and Yosys stages, Python on OpenDB
    designs/    design descriptions for sign-off
    signoff/    sign-off configuration, locked limits and open items
    tests/      own checks and their cases
    runs/       run table and run records

## Tools

The project needs the installed `signoff` command, which is its sign-off, with OpenROAD, OpenSTA,
Yosys (with read_slang), Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

    make ci              the test command: what CI runs
    make flow            both levels through placement (the top's grid and placement take about 20 minutes)
    make pipe-views      the pipe to GDS and its routed views (stages cts, route, eco, final, views)
    make top-final       the top to GDS, on the pipe's routed views once they exist
    make top-mend        the top's post-route threshold and clock cell swaps (flow/mend.mk) and its release
                         files build/acamar_nat/mend.*
    make signoff         both levels to GDS, a recorded whole signoff run of each, the own checks
    make check-floorplan the floorplan and scan targets on both placed databases
    make gate            scan shift, clamp and reset simulations on the placed databases and the RTL
    make flat-timing     flat timing of both levels against the top's own port reference, port and
                         register paths apart (FLAT_STAGE=place until the levels are routed)
    make test-flat-bad   damaged inputs of the flat timing, on the outputs of make flat-timing
    make power-area power-ir power-upf   utilization, channels, SLVT share, IR split and UPF
    make handoff         the hand-off views of both levels from the released databases (the pipe's
                         final, the top's mend), into build/handoff
    make pictures        layout pictures of the placed databases
    make model           the Murphi models, outside CI
    make rate-seeds      the top bench's rate test (RATE_TEST=burst for the burst run) on seeds 1
                         to RATE_SEEDS (48), with a table of the worst 4,000-cycle windows,
                         outside CI

`make ci` runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the pipe's flow through global placement with its constraint, macro, supply,
floorplan and scan checks (and the check's bad inputs), `signoff run --early` on the pipe's placed
database and the top's netlist, the pipe's scan shift, and the clamp and reset simulations with their
damaged inputs. Open items stand in `signoff/pending`. `make signoff` of release 1.0 was run as its
three steps in a fresh clone of commit 7dfdd35 whose `build/` was the project's build folder, where
the pipe's stages were up to date by their stamps (see the status above). The detailed route runs
to 40 passes (ROUTE_PASSES), and on run top-24 it left 3 violations (M3 spacing to VSS in the
through bus's first column).
