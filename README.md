# acamar-nat

acamar-nat is the DS-Lite binding engine of an AFTR gateway ASIC: it keeps the bindings between
subscriber flows and public IPv4 address and port, rewrites upstream IPv4-in-IPv6 headers and
downstream IPv4 headers at 530 Mpps each way, and plans tunnel fragments. It is built in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C) as a top level `acamar_nat` that places four copies of the hardened
partition `bind_pipe`, with 35 SRAM macros. Pipes 2 and 3 sit on the switchable rail VDD_PIPE.

![Top level after its clock tree (run top-13)](runs/img/acamar_nat_cts_13.png)

The partition `bind_pipe` is signed off at its 54% outline (die 194.9 x 128.0 um): its whole
`signoff` run on run pipe-10, built by `make` from an empty folder, ends SIGNOFF PASS (setup +10.7 ps
at SS, hold +5.7 ps at FF, no slew or clock slew miss, static IR 0.25%, routing, DRC and LVS clean). The top level `acamar_nat` is not signed
off. The RTL is frozen (see the plan, RTL freeze and outlines), with two changes since, each listed
there with its reason: the fix of finding R23, and register-only enables for ds_rebuild's output
gates. Synthesis now keeps every register's RTL name, which changes the top's netlist but not the
pipe's. The last top run to GDS (run top-11) was built on the pipe's early views and the earlier
RTL, with two passes of detailed route that left 10,205 router violations in the cell cluster west
of the spine SRAMs (signoff's routing check on it: 8,894 violations, 90% around and west of those SRAMs, no open
net). There, setup misses by 374.6 ps at SS on clock-gate enables and hold by
28.9 ps at FF. Run top-13, on the current RTL and synthesis and the pipe's routed views, reached
the tree at -168.4 ps against -422.2 ps for run top-11 at the same stage, and was not routed; run
top-14, the same from an empty folder, reached the tree at -293.6 ps and was not routed either. The
table gives the state of each target with the run or check that measured it (runs are recorded in
`runs/`).
Bench, coverage and mutant figures come from the whole signoff runs of runs pipe-8 and top-11.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk at SS, pipe | 0.943 ns | +13.3 ps after the tree, -13.7 ps routed, +10.7 ps after the ECO stage (signoff, extracted); hold +5.7 ps at FF (met) | run pipe-10 |
| clk at SS, top | 0.943 ns | not met: run top-19, the first routed on the present outline, -96.8 ps routed and extracted, -87.1 ps after the ECO stage (TNS -6.4 ns), hold -48.8 ps at SS and -41.1 ps at FF on the through bus's first stage, 3 router violations, no antenna; -82.5 ps after its tree, -34.2 ps placed with long wires split; run top-20 on the later RTL: -64.4 ps placed with long wires split | runs top-19, top-20 |
| Port skew at SS and FF (finding R8) | 47 ps | -36.6 to +23.9 ps at SS, -21.6 to +15.4 ps at FF around the mean on the top port paths, after the tree (met before routing; run top-13 with the tree builder: -49.7 to +100.3 and -23.9 to +58.1 ps) | run top-18 |
| Upstream rate, all pipes | 530 Mpps | 530.5 | top bench, `test=workload` |
| Downstream rate, all pipes | 530 Mpps | 530.2 | top bench, `test=workload` |
| Rates in half capacity | 265 Mpps | 265.2 up, 265.2 down | top bench, `test=half` |
| Upstream rate held in DRAIN and FILL (finding R6) | 530 Mpps | held (input acceptances in 4,000 cycles with the source offering 530): 528.9 and 528.4 on the default seed, 525.5 to 529.7 and 528.4 to 530.2 over seeds 1 to 10 (not met); the older figure from output times in 1,000 cycles reads 525.4 and 521.7 (472.4 and 502.0 before the issue and move changes of the plan's RTL freeze list) | top bench, `test=modes` |
| Lookup latency | 8 cycles | 4 | pipe bench, `test=workload` |
| Cells, pipe / top | 12,500 / 56,000 planned, ceiling twice that | 12,181 / 64,812 synthesized, and about 1,130 more with the downstream changes after run top-20 (55,946 before the per-queue key selects and the R6 changes) | signoff run of pipe-10, synthesis of run top-20 |
| Utilization, pipe / top | 54% / 48% | 54.5% final / 48.1% placed on the outline derived from it (48.8% final on the earlier outline, run top-11) | runs pipe-10, top-16, top-11, `make power-area` |
| Die area, pipe / top | 24,990 / 265,600 um2 | 24,947 / 246,406 | runs pipe-10, top-16 |
| SLVT share, pipe / top | 32% | 16.8% / 10.1% final | runs pipe-10, top-11, `make power-area` |
| Coverage, lines and branches | 90% | pipe 100% / 100%, top 99.5% / 99.2% | `signoff run --only coverage` |
| Mutants killed, top / pipe | signoff's bar | 26 of 30 (control 19 of 20) / 30 of 30 (control 90%); the top's survivors are listed below | `signoff run --only mutants` |
| Static IR, both levels added, at 1.25 x peak | 3% | signoff at peak, top plus pipe: 1.86% on VSS (1.64 on run top-11 + 0.22 on run pipe-10), 1.61% on VDD (1.36 + 0.25), VDD_PIPE 1.40% at the top (the top's figures on the earlier outline); own estimate at 1.25 x peak 2.34% on VSS (placed, run top-6) | runs top-11, pipe-10, `make power-ir` |
| Clamp and reset four-state simulations | no unknown output | RTL: pass, and the power-down and power-up order passes end to end; top netlist (tree database of run top-19): fails while `scan_en` is high with `test_mode` low, since the clamp register's copies shift their chain (design review R10) | `make gate-clamp gate-power gate-reset`, `make gate-clamp-top` |
| Scan shift through every chain | all chains | 8 pipe chains on run pipe-8, 41 top chains on run top-11, final netlists | `make gate-scan-pipe`, `make gate-scan` |

The four surviving top mutants were traced by simulating each one against the unchanged RTL with
every top output printed whenever it changes. None changes a port value that the interface
document defines, so no test was added for them:

- `port_alloc.sv:339` (row choice after a refill) changes which free public port is handed out and
  how long a refill takes. The interface document lets any free port be taken.
- `pipe_power.sv:68` (one clamp copy of pipe 3 held open) leaves response bits 21:0 of pipe 3
  unclamped, while its valid bit stays clamped. The one difference seen was in `ds_out_data`
  while `ds_out_valid` was low, after a power-good loss with a lookup in flight.
- `clock_gate.sv:9` (pipe 1's P0 gate always open) reloads a register that is read only while
  its valid bit holds the same word, so this is a power-saving enable.
- `pipe_clamp.sv:12` (a scan bit of pipe 2's clamp inverted) acts on `scan_out`, which the RTL ties
  low until the flow stitches the chains, so no RTL test can reach it. The gate-level scan shift
  of the top's final netlist passes pipe 2's chains through these clamps, but it was not run on
  this mutant.

One control mutant of the top survives on the current RTL: `move_seq.sv:165` (`state[s] ==
SLOT_SEND_OUT` stuck at 0 in the search for moves to drop). That search drops a `MOVE_OUT` whose
old home has left service, and a pipe leaves service only with a mode step to `HALF`, which is
refused while a move is in progress. So the branch is not reached from the ports, and the bench's
`ownership` run, whose last phase now drops `pipe_pwr_good` of the old home under a held move in
`DRAIN`, passes with and without the mutant. The phase checks that the move ends after the rail
returns, that `HALF` is refused until then, and that no binding is lost or doubled. It also kills a
mutant of `pipe_count.sv:29` that the bench missed before.

These weaknesses of the bench and the design were found by probes and are not yet closed:

- The `ownership` run fails on seeds 11, 12, 19 and 20 ("stale report: CNT_AGE moved by 0"), with
  the RTL before and after the changes of run top-18. The case depends on the run's timeline.
- With upstream traffic in `DRAIN`, a loss of VDD_PIPE for 200 cycles with requests in flight to
  pipes 2 and 3 stopped the block: no progress for 5,000 cycles after the rail returned. The
  interface document gives no outcome for a lost rail outside `HALF`. This was seen in a scratch
  copy of the bench, not in a bench run.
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

Figures at the top and every timing figure rest on typical-only SRAM views with a 10% derate, and the
top's on the pipe's placed and tree views, so they are estimates. The IR figures of the table are the
project's own OpenROAD estimate on placed databases with the bump map as sources, not signoff's.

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
    make signoff         both levels to GDS, a recorded whole signoff run of each, the own checks
    make check-floorplan the floorplan and scan targets on both placed databases
    make gate            scan shift, clamp and reset simulations on the placed databases and the RTL
    make flat-timing     flat timing of both levels against the top's own port reference, port and
                         register paths apart (FLAT_STAGE=place until the levels are routed)
    make test-flat-bad   damaged inputs of the flat timing, on the outputs of make flat-timing
    make power-area power-ir power-upf   utilization, channels, SLVT share, IR split and UPF
    make handoff         the hand-off views of both levels from the final databases, into build/handoff
    make pictures        layout pictures of the placed databases
    make model           the Murphi models, outside CI

`make ci` runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the pipe's flow through global placement with its constraint, macro, supply,
floorplan and scan checks (and the check's bad inputs), `signoff run --early` on the pipe's placed
database and the top's netlist, the pipe's scan shift, and the clamp and reset simulations with their
damaged inputs. Open items stand in `signoff/pending`. `make signoff` has not yet been run whole
at the top: every signoff check of the top has reported on run top-11's databases, but in three
runs (a whole run that stopped before ir, clocks and routing reported, one of ir and clocks, and one
of routing). The top's detailed route stops after two passes (ROUTE_PASSES in
`flow/acamar_nat.mk`), so its routing is not clean.
