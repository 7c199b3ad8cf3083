Run top-21: routed on the downstream fixes, with input hold margins and the clamp enable gated
============================================================================================

Run top-21 is the RTL of commit c8ff433 (the downstream fixes and the bitmap clear, first placed
here) with the flow of commit 5d981b4, on the pipe of run pipe-10. It was built with
``make -f flow/stages.mk BUILD=<pipe build> LEVEL=acamar_nat LEVEL_DIR=<run folder> final``. The flow
changes over run top-19 were each made for a miss of that run:

- the through bus's first stage is hold-repaired in the tree stage against a minimum input delay
  60 ps below its budget (top-19 met hold there by about 10 ps after the tree and missed it by
  48.9 ps on the routes);
- the test enables of the gate copies are repaired for slew with the case analysis lifted and a
  30% margin (one net of 55 copies over 357 um read 429 ps in top-19's signoff);
- every flop of ``u_pipe_power`` takes ``scan_en`` AND ``test_mode`` as its scan enable
  (design review R10);
- the GDS merge empties the pipe's kit cells, whose shapes came twice.

Stages
------

============================== ===================== =====================
Figure at SS                   run top-19            run top-21
============================== ===================== =====================
Synthesized cells              64,812                65,153
Placed WNS (long wires split)  -74.3 (-34.2) ps      -87.7 (-87.7) ps
After the tree, setup          -82.5 ps (-16.9 ns)   -145.2 ps (-33.4 ns)
After the tree, hold SS / FF   +11.2 / +6.4 ps       +12.3 / +8.2 ps
Hold buffers                   7,008                 5,331
Global route overflow          0                     0
Router violations, passes      3 after 40            2 after 40
Route stage (12 threads)       75 min                69 min
Routed setup                   -96.8 ps (-14.9 ns)   -130.5 ps (-20.2 ns)
Routed hold SS / FF            -48.9 / -41.1 ps      -23.1 / -22.9 ps
Routed hold TNS SS / FF        -7.4 / -7.5 ns        -0.26 / -0.44 ns
After the ECO stage, setup     -87.1 ps (-6.4 ns)    -130.4 ps (-13.5 ns)
After the ECO stage, hold      -48.8 / -41.1 ps      -20.8 / -19.6 ps
Slew pins after the ECO stage  not counted           0 at SS and FF
============================== ===================== =====================

The router converged as on run top-19 (25,019, 3,839, 2,279, 102, 30 ... 2 violations over 40
passes). The two left are M3 spacing between VSS and a signal net at x 176.3 um (the through bus's
first column) and at x 316.7 um. No net has an antenna violation.

Setup
-----

The placed design was already worse than run top-19 at -87.7 ps, and splitting long wires did not
move it. After the tree the worst path runs from the mode register of ``cfg_regs`` to the
distributor's key copies::

    u_cfg_regs.mode[0]$_SDFFE_PN0P_/CLK          536.53 (x 162 um)
    _059474_/Y (AND2x4)                          778.59 (x 318 um)
    _073029_/Y (OA211x2)                         926.78 (x 450 um, in the move sequencer)
    u_dist.g_key[0].waiting[7]$_DFF_P_/D        1519.31 (x 326 um)
    slack                                       -145.16

About 300 ps of it is wire, out from the control register at the west to the move sequencer at the
east and back to the key copies. The same register starts the worst path of almost every failing
group after the tree: the distributor's entry states (-137.4 ps), the upstream hold's entry gates
(-106.3 ps), the distributor's move flags (-96.2 ps), the move slots (-73.0 ps) and the queues'
head registers (-53.0 ps). The RTL now gives the distributor, the move sequencer and the in-service
set each a copy of the mode (plan, RTL freeze), first placed in run top-22. The routed setup miss is
on the same paths (``u_dist.g_key[1].waiting[7]`` at -130.5 ps).

Hold
----

The through bus met hold on the routes. The worst hold endpoints are now the upstream parser's
input word behind ``us_in_data``, where the same estimate-to-route shift takes the tree's +12 ps to
-23.1 ps::

    u_us_parse.word[443]$_DFF_P_   -23.13
    u_us_parse.word[408]$_DFF_P_   -21.81
    u_port_alloc.misses[4][3]      -20.79

The tree stage now lowers the header streams' minimum input delay by 45 ps for hold repair as well.

Signoff
-------

A whole ``signoff run`` of the final database (not recorded, on a build outside ``build/``) was
stopped once by the session's memory guard and started again for the checks that had not
reported. These passed: size, design, structure, equivalence, bench, coverage, placement, the
rtl comparison (6,694 registers differed on run top-11, none now, so its pending row is gone),
gate-level simulation, mutants and crossings. Its timing reports, read before the slack check
judged them::

    mode   corner  setup WNS    hold WNS
    func   SS      -130.4 ps    -17.6 ps   (scan_in[32] to u_port_alloc.misses[4][3])
    func   TT       +52.5 ps    -11.5 ps   (us_in_data[443] to u_us_parse.word[443])
    func   FF       +99.0 ps    -14.4 ps
    half   as func
    shift  SS      +679.9 ps    -17.6 ps

The routing, DRC, LVS, IR, clock and electrical checks had not reported when this record was
written. The own checks on the final database: the scan shift passes through all 41 top chains
and the 8 pipe chains (the six synchronizer flops outside them, as built in this run), the clamp
simulation on the top's netlist passes, the area check passes (utilization 49.3%, SLVT 10.2%), and
the UPF loads.

Open after this run
-------------------

- Setup at SS on the mode paths, to be judged again on run top-22.
- Hold on the header streams' input registers, about 23 ps, and on the scan inputs' first flops,
  18 ps (both now repaired with a margin in the tree stage).
- The two M3 spacing violations.

Run top-22: mode copies and scanned synchronizers, to the tree
--------------------------------------------------------------

Run top-22 is commit 9226be3 with the header streams' hold margin of commit 270a13a: the mode copies
of the RTL freeze list, the six synchronizer flops behind scan muxes on their clocks' chains, and
the input hold margins of 45 ps (header streams) and 60 ps (through bus) in the tree stage.

============================== ===================== =====================
Figure at SS                   run top-21            run top-22
============================== ===================== =====================
Synthesized cells              65,153                65,496
Placed WNS (TNS)               -87.7 ps (-10.9 ns)   -48.3 ps (-0.75 ns)
After the tree, setup          -145.2 ps (-33.4 ns)  -138.1 ps (-21.0 ns)
After the tree, hold SS / FF   +12.3 / +8.2 ps       +13.4 / +8.6 ps
Hold buffers                   5,331                 7,868
Port registers from the mean   -24.5 to +23.0 ps     -25.8 to +19.4 ps
============================== ===================== =====================

The copies removed the mode register from the worst paths: the placed design gained 39 ps and
almost all of its negative slack. After the tree, gate enables lead again, each behind a late
signal and a clock gate that is clocked about 80 ps ahead of its registers::

    u_rev_map.g_age[3].u_gate.u_cell_copy2/ENA   -138.12   from the age head's compare and the pop
    g_queue[1].u_queue.u_head_key_gate.u_cell/ENA -114.79  from u_pipe1/req_ready (941.8 ps)

A study of the tree database on the placement estimate listed the punt output gate behind
``punt_ready`` at -104.4 ps and the distributor's key copies at -102.5 ps next. The age-report and
queue gates now open on register supersets (plan, RTL freeze), first placed in run top-23. The 2,537
more hold buffers than on run top-21 are those of the header streams' inputs.

Run top-23: gate enables from registers, to the tree
----------------------------------------------------

Run top-23 is run top-22 with the three gate supersets (age-report head, queue head and key, punt
output register). The punt output register's superset is not in the committed RTL, because its
stuck-open mutant cannot be seen at the ports (plan, RTL freeze), so this run is ahead of the
commits on that one register.

============================== ===================== =====================
Figure at SS                   run top-22            run top-23
============================== ===================== =====================
Synthesized cells              65,496                68,245
Placed WNS (TNS)               -48.3 ps (-0.75 ns)   -37.9 ps (-0.58 ns)
After the tree, setup          -138.1 ps (-21.0 ns)  -62.0 ps (-21.6 ns)
After the tree, hold SS / FF   +13.4 / +8.6 ps       +22.9 / +9.2 ps
Hold buffers                   7,868                 7,639
Port registers from the mean   -25.8 to +19.4 ps     -19.4 to +19.4 ps
============================== ===================== =====================

The 2,749 more synthesized cells are the hold muxes of the registers behind the three gates. The
worst path after the tree now ends on the punt output register's data pins, from ``punt_ready``
at its 520 ps budget through 357 ps of buffers and the hold mux::

    punt_ready (in)                              1061.37
    u_punt_mux.punt_data[62]$_DFFE_PP_/D         1418.58
    slack                                         -62.01

Run top-23 was not routed in this session: the top's whole signoff run of run top-21 took the
memory that the router needs.
