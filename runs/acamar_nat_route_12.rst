Runs top-32 and top-33: the punt stage at its pins, a 488 um core, and two short paths
=====================================================================================

Run top-31 missed setup by 225 ps after its ECO stage, on the punt stream, and stood at 50.2%
utilization. Two changes to the floorplan answer both, and run top-32 lays them out on run top-31's
RTL. Run top-33 adds the RTL that holds the rate on every seed of the bench's rate run and takes
logic out of the distributor's and the upstream reorder buffer's longest paths.

Floorplan
---------

Placed by timing, the punt mux followed its two 512-bit sources (``u_us_parse`` and the downstream
hold) to the west and stood at x 106 to 136 um, about 300 um of wire from the punt pins in the north
channel. ``punt_ready`` arrives 520 ps into the period, so that wire ate the ready paths, and the
output register drove its pins over one unrepeated stage. The floorplan now fixes the punt stage's
262 output, skid and valid flops under the north channel's mouth (``FIXED_OUTPUT_STAGES =
u_punt_mux``; 5 rows, 4.6 to 5.7 um below the spine's top), so the long wire lies between
registers, where a whole period is free. Run top-26 fixed every output stage, which stretched the
downstream rebuilder's deep data paths to the east column; the downstream, upstream and fragment
stages stay placed by timing.

Run top-31's final database held 123,100 um2 of pipe footprints, memories, cells and taps. At 48%
that gives 489 um of core height, and the core is now 524.0 x 488.2 um (die 525.1 x 489.2 um, spine
232 um). The supply bumps were placed again on the new grid (``make power-bumps``).

RTL of run top-33
-----------------

- Rate in the first window after a mode write: a move goes beside an upstream lookup to another
  pipe, a ``MOVE_OUT`` wins its pipe over a ``READ`` and frees its key entry at the grant, the move
  sequencer offers the next map write while one is written, and the upstream reorder buffer gives
  ports back oldest first from its tail. On run top-31's RTL the moves started by the mode write
  held all eight key entries on seeds 4, 14 and 17, and on seed 16 an old give-back waited behind
  younger ones while its address's pool and FIFO were full.
- Distributor: whether each entry's pipe differs from the upstream lookup's is a register
  (``entry_off``), the probe tag is compared on all four lanes at once, the second lookup's take is
  worked out per entry with the queue's vacancy last, and the entry state's next value is a case on
  the state.
- Upstream reorder buffer and port allocator: the allocator sends its registered ``give_open`` for
  each address, so the give-back take no longer goes out on ``give_addr`` and back as
  ``give_ready``; the tail has a one-hot copy.

The top bench passes (16 of 16), and ``test=rate`` holds 2,000 acceptances in every 4,000-cycle
window each way in ``FULL``, ``DRAIN`` and ``FILL`` on seeds 1 to 24. Synthesis gives 76,758 cells
(75,300 on run top-31).

Stages
------

============================== ===================== ===================== =====================
Figure at SS                   run top-31            run top-32            run top-33
============================== ===================== ===================== =====================
Synthesized cells              75,300                75,300                76,758
Placed WNS (TNS)               -104.5 ps (-4.33 ns)  -57.8 ps (-1.10 ns)   -7.3 ps (-0.01 ns)
After the tree, setup          -201.9 ps (-17.2 ns)  -51.3 ps (-3.93 ns)   -32.2 ps (-2.06 ns)
After the tree, hold SS / FF   +20.6 / +8.5 ps       +24.2 / +6.0 ps       +16.7 / +3.3 ps
Hold buffers                   9,449                 8,689                 8,494
Port registers from the mean   -27.0 to +25.2 ps     -34.6 to +24.3 ps     -31.2 to +24.1 ps
Global route overflow          0                     0                     running
Slew repair on global routes   18 buffers            9 buffers             ..
Router violations, passes      0 after 20            1 after 35            ..
Routed setup                   -272.4 ps (-11.8 ns)  -84.1 ps (-6.32 ns)   ..
Routed hold SS / FF            +17.0 / -1.4 ps       +12.6 / -8.6 ps       ..
After the ECO stage, setup     -225.0 ps (-4.12 ns)  -63.8 ps (-2.50 ns)   ..
After the ECO stage, hold      +22.6 / +7.9 ps       +21.7 / -0.5 ps       ..
Utilization (final)            50.2%                 48.2%                 ..
============================== ===================== ===================== =====================

On run top-32 the punt paths left the list of misses: placed, ``punt_ready`` to ``skid_valid`` had
+138.5 ps, the punt data outputs +57.6 ps and ``punt_valid`` +157.4 ps. What was left is the
distributor's path from an entry's ``stored_old`` through the second lookup's choice and take to the
key copies, state and waiting flags (-57.8 ps placed, -63.8 ps after the ECO stage), and, until the
ECO stage, the reorder buffer's give-back take (-38.3 ps placed)::

    -63.83  u_dist.g_entry[5].stored_old[0] -> u_dist.state[10]          (after the ECO stage)
    -61.59  u_dist.g_entry[5].stored_old[0] -> u_dist.g_key[1].copy[10]
    -55.73  u_dist.g_entry[5].stored_old[0] -> u_dist.g_key[0].waiting[5]
     -0.52  u_ds_rob.g_in[0].value[2] -> u_ds_rob.d1_data[2]              (hold at FF)

On the synthesized netlist without wires, run top-33's RTL gives those paths 137 ps and 255 ps more
slack than run top-31's. Placed, run top-33 misses only one path, by 7.3 ps (``u_pipe_power``'s
first clamp copy to ``scan_out[23]``), and the distributor's copies have +1.3 ps and more. After its
tree the worst paths are the downstream hold's head select to the punt stage's data flops (-32.2 ps,
the 512-bit punt word's wire to the fixed stage) and ``u_us_parse``'s word to the new ``entry_off``
registers (-26.7 ps)::

    -32.23  u_ds_rebuild.u_hold.head_select[6] -> u_punt_mux.punt_data[92]
    -26.68  u_us_parse.word[72] -> u_dist.entry_off[4]
    -26.20  u_ds_rebuild.u_hold.head_select[6] -> u_ds_rebuild.entry_word[490]

The stage times of run top-32 were 22 s (floorplan), 245 s (grid), about 14 minutes (global
placement), 296 s (placement), 2,998 s (tree), 4,659 s (route, peak 39.0 GB), 867 s (ECO) and
484 s (final), with run top-33's stages and the benches beside them. The router's last violation on
run top-32 is an M3 spacing between VSS and a signal net at (187.0, 277.6) um.

Checks
------

On run top-32's final database the own area check passes (utilization 48.2%, SLVT 11.5% of
102,405 cells, channels and reverse-map pins pass). No signoff check of timing, routing or the decks, and none of the own gate-level checks, was run
on run top-32, since run top-33 carries the current RTL on the same floorplan.

Open after these runs
---------------------

- Run top-33's route, ECO and final stages were running when this record was written, and no
  signoff check has run on it.
- The router's last violation on run top-32, an M3 spacing between VSS and a signal net at (187.0,
  277.6) um, whose cause was not traced.
