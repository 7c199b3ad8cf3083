Run top-36 mended: threshold swaps after routing, and a reroute trial
====================================================================

Run top-36 (commit 402359a, record ``acamar_nat_route_13.rst``) is the layout of the current RTL.
After its ECO stage it missed setup at SS by 2.9 ps on 8 endpoints, its router left one M3 spacing
violation, and its register clock pins had not been checked against the clock slew limit at TT.
The flow now ends the top with a mend stage on the finished database (``flow/mend.mk``,
``make top-mend``), whose files (``build/acamar_nat/mend.*``) are the top's release: signoff's
configuration, the own checks of ``make signoff`` and the hand-off read them. A trial that also
split the clock leaf nets and routed again was not taken into the flow.

Mend stage
----------

The stage reads the final stage's database with the extracted routes of the final stage, at SS and
FF in one session. Each cell of a path that misses 3 ps of setup at SS (``MEND_SETUP_MARGIN``),
from the launching register's output to the capturing register, clock gates and clock drivers
left out, moves to SLVT. A swap is taken back if any data pin of the cell is left under 5 ps of
hold (``MEND_HOLD_MARGIN``) at either corner, with the case analysis on ``scan_en`` and
``test_mode`` lifted so that scan paths count. Then the ECO stage's hold rule is applied once more
(none was needed). A swap of flavour keeps the outline and pins, so the wires and the fill stand.
The stage reports the register clock pins over 60 ps at TT before and after; it does not mend them.

On run top-36 it swapped 26 cells, none taken back: 18 registers from LVT to SLVT (the downstream
hold's ``early_head[4]``, ``u_us_parse.fail[0]`` and 16 age-report heads of the reverse map), four
XOR and XNOR gates from RVT, one OR5 from LVT, and on ``us_in_data[237]``'s input the input buffer
and its two hold buffers. The stage's report (``build/acamar_nat/mend.rpt``, 1,567 s)::

    acamar_nat mend, corners ss ff, func.sdc, clocks propagated
    final database: clock slew at tt, 53 of 21435 register clock pins over 60.0 ps on 8 nets, worst 94.6 ps on u_cfg_regs.g_pub[7].base[4]$_DFF_P_/CLK
    final database, ss: setup WNS -2.9 ps, hold WNS 23.8 ps
    final database, ff: setup WNS 160.3 ps, hold WNS 8.0 ps
    threshold swaps for setup   26 (0 refused for hold or no faster flavour)
    threshold swaps for hold     0
    after swaps, ss: setup WNS 3.3 ps, hold WNS 23.8 ps
    after swaps, ff: setup WNS 160.3 ps, hold WNS 8.0 ps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss             3.3 ps       0.0 ps      23.8 ps       0.0 ps
    ff           160.3 ps       0.0 ps       8.0 ps       0.0 ps
    hold buffers            8293
    ...
    mended database: clock slew at tt, 53 of 21435 register clock pins over 60.0 ps on 8 nets, worst 94.6 ps on u_cfg_regs.g_pub[7].base[4]$_DFF_P_/CLK

The picture of the mended layout, drawn by ``flow/picture.py`` from ``mend.def``, is byte for byte
that of run top-36 (``img/acamar_nat_route_36.png``), since every swap keeps the cell's outline.

The worst paths before the stage were the downstream hold's early head into the fragment planner's
clock gate enable (-2.9 ps, every cell of the data path already SLVT but the launching register),
``us_in_data[237]`` to ``u_us_parse.fail[0]`` (-2.1 ps, through an RVT XNOR2 behind the input's
hold buffers) and the reverse map's age-report heads (-1.6 ps).

Clock slew at TT
----------------

An own OpenSTA session at TT on the final database and SPEF (``flow/mend_clocks.tcl``, each
register clock pin's worse slew of rise and fall) finds 53 of 21,435 register clock pins over
60 ps, on 8 leaf nets, worst 94.6 ps on ``u_cfg_regs.g_pub[7].base[4]``. That gate (ICGx8DC)
drives 24 registers over 30 x 30 um; its net runs 36 um on M2, 60 um on M3 and 16 um on M4, and
the wire alone takes 25 ps to the worst pin, against 13 ps on the same net of ``g_pub[1]``. The
global router keeps the clock layers (M4 to M7) for the tree's nets above the leaf cells, and
routes the leaf cells' nets from M2 up. The other seven nets stand between 60.1 and 64.5 ps, behind
gates that drive 17 to 24 registers.

Reroute trial
-------------

The leaf nets with a register clock pin over 57 ps at TT (13 nets, 88 pins) were split: the loads
were cut in two at the median along the longer side of their box, and a copy of the driver (12
clock gates, one free-register buffer) was placed at the centre of the half farther from it and
legalized with every other cell locked (13 cells, 0.8 um at most). The global router was run
incrementally over the changes (115 guides more), the net of the router's last violation lost its
wires, and the detailed router was run on the whole design with every other wire in place
(``make reroute``, ``flow/reroute.tcl``, 12 threads, about 30 GB):

- The first detailed route stopped at 40% of its first pass (7 minutes in) with DRT-1231 on
  ``u_move_seq.g_slot[0].slot_old_pipe[1]``'s scan enable pin, on a net of 22 pins that had not
  been touched, at (405.8, 227.9) um, away from every change.
- That net lost its wires and the route was run again in the same session. Its first pass ended
  at 920 violations (46 minutes), the next three at 441, 412 and 367, and passes 5 to 40 stood at
  364 and took a few seconds each: 237 shorts, 95 end-of-line keep-outs, 24 metal spacings and 8
  others on M2 to M4, all between the changed nets (the split nets, the gates' enable and test
  enable nets, the tree's leaf nets) and their neighbours, for example one enable net's M2 wire
  across 32 um of other nets at y 202.2 um.

The trial was stopped there. Its script and make target stay in the tree, outside the build; they
run at commit 43050e5 (``make reroute``), which also holds the mend stage that made the release.

Signoff of the mended top
-------------------------

Signoff's checks were run by group on the mended database, in the worktree of this record's
commit with the build folder of run top-36 (``--only``, each group with its own ``--out``, up to
four groups at a time), and the own checks with ``POWER_TOP_STAGE``, ``FLAT_TOP_STAGE`` and
``GATE_TOP_DB`` on the mend stage's files::

    PASS  size, structure, equiv, rtl, crossings, levels
    PASS  gatesim      24 of 24 items (764 s)
    PASS  lvs          7 of 7 items (1,492 s), metal and vias traced to the cells' pins
    PASS  electrical   19 of 19 items
    PASS  parasitics, corners
    PASS  slack        63 of 63 items (5,897 s)
    PASS  own area     utilization 48.4%, SLVT 10.5% of 105,783 cells
    PASS  own UPF, own clamp simulation of the top netlist (1,763 cycles, 468 clamp cells)
    PASS  placement    4 of 4 items
    PASS  power        4 of 4 items
    PASS  grid         9 of 9 items (2,410 s)
    PASS  macros       15 of 15 items
    OPEN  routing      5 of 6 items (7,793 s): the router's one M3 spacing violation, VSS and
                       net47436 at (381.6, 243.0) um, under its pending row
    PASS  own scan shift, 8 pipe and 41 top chains (1,628 s)
    FAIL  own flat timing: hold at FF -1.9 ps on one pipe-to-top path (below)

Signoff's IR check and the timing group's sdc, constrained and exceptions checks had not reported
when this record was written. The own IR step read VDD 1.76%, VDD_PIPE 0.83% and VSS 2.19% at the
top (218.6 mW) and stopped in its split step, which found no IR figure in the pipe's signoff report
of the build folder. The DRC was stopped after about 90 of its 520 windows for the session's time.

    mode   corner  setup ps   hold ps
    func   SS        +3.3      +23.8
    func   TT      +108.2      +15.3
    func   FF      +160.8       +8.0
    half   SS        +3.3      +23.8
    half   TT      +108.2      +15.3
    half   FF      +160.8       +8.0
    shift  SS      +720.0      +23.8
    shift  TT      +788.1      +15.3
    shift  FF      +810.8       +8.0

The worst setup paths at SS are the reverse map's age-report heads from
``u_rev_map.g_age[1].head_value[17]`` (+3.3 ps). The clock check was started beside the others and
stopped during its timing sessions, after 84 minutes, to give its memory to the DRC and for the
session's time (on run top-36's final database the same check was stopped after its nine timing
sessions and about two hours of audit sessions, without a verdict);
the own OpenSTA session above stands in for its clock slew part. ``make signoff`` was not run as one
command.

Flat timing (``make flat-timing FLAT_STAGE=final FLAT_TOP_STAGE=mend FLAT_JOBS=1``, both netlists
with each pipe copy's parasitics) agrees with signoff on setup (+3.3 ps at SS on the reverse map's
age-report heads, every mode met) and on the top's own hold (+8.0 ps at FF). It fails on one
pipe-to-top hold path at FF::

    u_pipe1/p3_response[203] (QN, 30.2 ps) -> u_pipe1 output inverter (8.6 ps) and buffer
    (14.4 ps) -> g_queue[1].u_queue.reply[13] (D)
    launch clock 287.0 ps, capture clock 342.1 ps, less 12.0 ps of reconvergence pessimism;
    hold 5.0 ps, uncertainty 8 ps: slack -1.9 ps

No top cell stands between the pipe's output and the top register, so the mend stage's hold rule,
which moves only top cells to a slower flavour, cannot reach it; signoff, which times the pipe by its
Liberty views, reads the path as met. A hold buffer ahead of that register needs a route of its net.

Open
----

- Clock slew at TT: 53 register clock pins over 60 ps on 8 leaf nets.
- The router's last M3 spacing violation beside the grid's via stacks.
- A split of the leaf nets that routes clean, or a leaf rule in the tree stage that keeps each
  leaf net's far pin under the limit on M2 and M3.
