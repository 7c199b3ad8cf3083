Runs top-34 to top-36: the grid's strap-end vias, three short paths and the rate mend
=====================================================================================

Run top-34 routes run top-33's RTL again, alone, with the grid mend below. Run top-35 is a trial of
two path changes on the same RTL, taken to its tree. Run top-36 lays out the current RTL, which adds
the rate mend and a third path change.

Grid
----

On the 488 um core a VDD M8 strap (y 358.64 to 360.44 um) lies across the ends of the core's M7
straps, which stop at 358.66 um under the north-west pipe's halo. pdngen joined each such pair with a
via of one cut row, 32 nm tall, whose cuts reach 12 nm below the M8 strap. Those are the 56
V7.AUX.1 markers of run top-32 (18 vias from x 67 to 251 um). The grid script now takes out every
V7 via that is not inside both an M7 and an M8 strap of its net; the strap keeps its vias to every
other M8 strap that it crosses. On run top-33's grid the script finds exactly those 18 vias, and
the grid check passes on all three nets.

Path changes
------------

After run top-33's tree the worst paths were the downstream hold's head select to the punt stage's
data (-32.2 ps, 220 ps of buffers on one select bit that reads 271 bits of every entry) and the key
hash to the key entries' ``entry_off`` registers (-26.7 ps). The head read now goes through four
kept copies of the select, one a quarter of the word, and each entry's answer is made ahead for all
four homes and picked by the hash. Run top-35 took these two changes through its tree::

    -31.80  u_us_rob.give[0] -> u_port_alloc.g_pool[0].g_slot[5].u_gate (ENA)
    -31.70  u_us_rob.give[0] -> u_port_alloc.g_pool[0].g_slot[7].u_gate (ENA)
    -16.94  u_cfg_regs.upper_move -> u_dist.g_key[0].copy[4]

The worst slack hardly moved, but TNS fell from -2.06 ns to -0.34 ns, and the two paths left the
list. The new worst path is the give-back's address, encoded in the reorder buffer and compared
again in the allocator, into the pools' clock gate enables. The reorder buffer now hands the
allocator its give-back one-hot by address (``give_to``), which run top-36 carries.

Rate mend
---------

The bench's rate run now draws its new flows at random, keeps both inputs valid from the mode
write on, and judges the 4,000-cycle window from every start cycle between 1,000 and 33,000 cycles
after the write. On run top-33's RTL it misses on 15 of seeds 1 to 400 (1,994 to 1,999 upstream,
once 1,996 downstream in ``FILL``), seeds 10 and 34 among the first 48. Traces showed two causes.
A new binding at the upstream reorder buffer's head waited 16 to 18 cycles for its map insert
behind the moves' map writes that the mode write started, so the hold of sixteen headers filled.
And five moves and three probes held all eight key entries, so a probe waited in the lookup
register. A new binding's insert now goes ahead of the moves' writes (a move goes after three
inserts in a row), and the issue point has ten key entries. A cap of four entries for moves was
tried and not kept, since a hit must move its binding and the bench's seed 48 then punted a new
flow into the row that the unmoved binding held. The rate run passes seeds 1 to 400 on commit
402359a, and the bench's CI entry takes seed 34. The top bench passes (16 of 16). Synthesis gives
79,595 cells (76,758 on run top-33).

In ``FILL`` every run still loses 10 to 46 downstream slots in the first 1,000 cycles after the
write, which the judged windows leave out: the ``READ`` at the downstream head loses its pipe to
upstream lookups and probes several cycles in a row. Letting a ``READ`` that had waited one cycle
win its pipe cut those losses to 8 a run but lost upstream slots on 13 of 60 seeds, and was not kept.

Stages
------

============================== ===================== ===================== =====================
Figure at SS                   run top-34            run top-35            run top-36
============================== ===================== ===================== =====================
Synthesized cells              76,758                not kept              79,595
Placed WNS (TNS)               -7.3 ps (-0.01 ns)    -108.4 ps (note)      -19.7 ps (note)
After the tree, setup          -32.2 ps (-2.06 ns)   -31.8 ps (-0.34 ns)   -39.1 ps (-1.96 ns)
After the tree, hold SS / FF   +16.7 / +3.3 ps       +21.5 / +8.5 ps       +22.6 / +8.7 ps
Hold buffers                   8,494                 8,211                 8,293
Global route overflow          0                     ..                    0
Router violations, passes      1 after 34            ..                    1 after 34
Routed setup                   -29.3 ps (-1.31 ns)   ..                    -48.6 ps (-0.69 ns)
Routed hold SS / FF            +17.7 / -3.5 ps       ..                    +17.5 / -0.8 ps
After the ECO stage, setup     +3.7 ps (0 ns)        ..                    -2.9 ps (-0.01 ns)
After the ECO stage, hold      +19.4 / +5.4 ps       ..                    +23.8 / +8.0 ps
Utilization (final)            48.2%                 ..                    48.4%
============================== ===================== ===================== =====================

Run top-36's placed figure is one path, from ``u_pipe_power``'s first clamp copy to
``ds_in_ready``. Run top-35's placed figure is one path, from the downstream rebuilder's read pointer to
``scan_out[0]``, on the placement's ideal clock; after the tree that path meets.

Run top-34 gives the same database as run top-33 up to its tree (the same figures), and its route
ran alone: 5,334 s on 12 router threads, about 31 GB, with the benches of this work beside it. The
ECO stage swapped flavours on 19 cells for hold and one for slew. Its worst paths after the ECO
stage, as the flow reads them::

     +3.73  u_us_rebuild.u_hold.stage_checksum[4] -> u_us_rebuild.u_hold.g_entry[15].value_sums[31]
     +5.35  u_ds_rebuild.u_hold.head_select[4] -> u_punt_mux.skid_word[46]
     +5.44  u_us_rob.insert[14] -> u_rev_map.read_entry[1]

The router's last violation is an M3 spacing between VSS and ``net47690`` at (338.2, 279.7) um,
beside the M3 pads of the VSS via stack under a spine M7 strap (run top-32's stood beside another,
at y 277.6 um). A reroute of that net on the routed database was tried by script: the net lost its
wires, the global router was run incrementally, and the detailed router stopped after its first
pass with DRT-1231 on a pin of a net it had not touched (``u_port_alloc.g_pool[7].g_slot[4]``'s
scan enable), at about 30 GB. It was not taken into the flow.

Run top-36's route took 7,366 s (peak 35.2 GB), and the ECO stage swapped flavours on 25 cells for
hold. After its tree the worst paths were the downstream hold's early head into the fragment
planner's clock gate enable (-39.1 ps) and the mode copy for the move sequencer to the key copies
of the ten-entry issue point (-35.1 ps). Routed and extracted, the upstream reorder buffer's head
select to its port output (-48.6 ps) and the reverse map's age-report head (-30.1 ps) led::

    -48.65  u_us_rob.head_select[6] -> u_us_rob.out_port[9]
    -30.06  u_rev_map.g_age[3].head_value[15] -> u_rev_map.g_age[3].head_value[2]
     -0.80  u_move_seq.map_pointer[3] -> u_rev_map.op_pointer[3]     (hold at FF)

After the ECO stage the flow reads -2.9 ps at SS (TNS -8.7 ps) with hold met at SS and FF. The
router's last violation is again an M3 spacing between VSS and a signal net beside a via stack
under a spine M7 strap, at (381.6, 243.0) um.

Checks of run top-34
--------------------

Signoff's decks on run top-34's final database, in its worktree::

    PASS  lvs          7 of 7 items (1,633 s); metal and vias traced to the cells' pins
    FAIL  drc          3 of 4 items (3,087 s): nothing fails under the pending row acamar_nat:drc
                       (remove the row); on 520 of the die's 2,597 windows, 658,023 markers in 18
                       rules that stock blocks break too, and none in any other rule
    N/A   antenna      the kit has no antenna rules

The grid's V7.AUX.1 markers and run top-32's V1.S.2 marker are gone. The drc item fails only
because the pending row still stood. Signoff's other checks were not run on run top-34.

Checks of run top-36
--------------------

Signoff's checks were run by group on run top-36's final database, in its worktree (``--only``,
each group with its own ``--out``), with the pipe's whole signoff run of run pipe-10 in the build
folder::

    PASS  size, structure, equiv, rtl, crossings, levels
    PASS  gatesim      24 of 24 runs on the synthesized and final netlists (468 s)
    PASS  placement, power, grid, macros
    PASS  ir           VDD 1.26%, VDD_PIPE 1.38%, VSS 1.55% (the top's share is 1.8%), 260.5 mW
    PASS  lvs          7 of 7 items (875 s), metal and vias traced to the cells' pins
    PASS  electrical, parasitics, corners
    OPEN  slack        61 of 63 items: setup func and half SS -2.9 ps on 8 of 45,748 endpoints
                       (-10.8 ps in all)

    mode   corner  setup ps   hold ps
    func   SS        -2.9      +23.8
    func   TT      +108.2      +15.3
    func   FF      +160.8       +8.0
    half   SS        -2.9      +23.8
    half   FF      +160.8       +8.0
    shift  TT      +788.1      +15.3
    shift  FF      +810.8       +8.0

Setup meets in ``shift`` at SS as well, and hold in every mode and corner.

The group's sdc, constrained and exceptions checks had not printed their verdicts when this was
written. The worst setup misses at SS are those of the flow's report
(-2.9 ps on the downstream hold's early head into the fragment planner's clock gate enable,
-2.1 ps from ``us_in_data[237]`` to ``u_us_parse.fail[0]``, -1.6 ps and less on the reverse map's
age-report heads). The drc check was stopped after about 110 of its 520 windows, since it needed
18 to 25 GB beside the timing group and about 90 minutes in all. Signoff's routing and clock
checks were not run, and flat timing had not ended. The own area check (utilization 48.4%, SLVT
10.5% of 105,783 cells), the UPF check, the clamp simulation on the top's netlist (1,763 cycles,
468 clamp cells) and the scan shift (8 pipe and 41 top chains, 958 s) pass.

Open
----

- Setup at SS by 2.9 ps on 8 endpoints of run top-36.
- Signoff's DRC, routing and clock checks and flat timing on run top-36.
- The router's last M3 spacing violation beside the grid's via stacks.
- The ``FILL`` downstream losses before the judged windows, described above.
