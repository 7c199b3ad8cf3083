Run top-37: the issue point's rate mend, placed
===============================================

Run top-37 lays out the current RTL, which holds the rate in ``DRAIN`` and ``FILL`` from the mode
write on (the plan's RTL change list gives the change and its causes). The pipe is run pipe-10's,
rebuilt from the committed files in the same build folder with the same figures (setup +10.7 ps at
SS and hold +5.4 ps at FF after its ECO stage, read from ``final.rpt``). The top's flow is unchanged
up to placement. The tree stage now groups a clock gate's registers by at most 16 within 30 um, and
gives the registers that capture pipe outputs 10 ps more hold margin (see run top-36's record).

Rate mend before layout
-----------------------

The candidates were judged by the bench's rate run over many seeds and then by placement. Sixteen
key entries removed most of the losses, but the top placed at -169.7 ps with them (the RTL of that
step, with a deeper check stage in ``ds_rob``), against -101.5 ps for the same RTL with twelve,
and the key bus and the entry states led the failing paths. Once a waiting move gives its entry to
a probe, twelve entries hold the rate and the ``ds_rob`` change is not needed, so neither went in.
Both of those placements were explorations in a scratch build folder and are not listed in the run
table.

Placement
---------

From ``synth.rpt`` and ``place.rpt``::

    cells           84112 (estimate 17000, +395%)
    flops           22110
    worst setup slack      -37.2 ps
    total negative       -8610.1 ps
    worst hold slack        16.7 ps (placement estimate, ideal clock)
    utilization             48.1% (cells, taps and macros 122930 um2 over core 255804 um2)

The worst endpoints are the head key registers of pipe 2's request queue, behind the pipe's
``req_ready`` (374 ps into the cycle on the pipe's views), its clamp and a fanout to the queue's
220 head bits, then a pool count in the port allocator and a queue's head command::

    -37.22  u_pipe2/req_ready -> g_queue[2].u_queue.head_key_n[99]
    -35.14  u_us_rob.give[5] -> u_port_alloc.pool_count[6][1]
    -34.39  u_dist.state[9] -> g_queue[1].u_queue.head_word_n[24]

The first two do not pass the changed logic of the issue point; the third starts at a key entry's
state and runs through the issue choice into a queue's command. Run top-36 placed at -19.7 ps (TNS not
recorded in the run table for that stage).

.. image:: img/acamar_nat_place_37.png

Tree
----

The first tree stage stopped at its hold repair after 70 minutes: OpenROAD's Tcl has no
``all_fanout``, which the new pipe-capture margin used. The registers that capture pipe outputs
are now found by walking the netlist from the pipes' output nets through at most four cells, and
the stage was run again (2,928 s). From ``cts.rpt``::

    clock gates copied       185 gates, 1930 copies (at most 16 registers within 30 um a gate)
    registers capturing pipe outputs, hold margin 10 ps: 1027
    clock arrival at ss, register mean 512.3 ps, pipe insertion 192.9 ps (182.6 to 218.8)
      all clk registers                  22055     -30.9   +29.9 ps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss           -39.2 ps   -7576.9 ps      18.4 ps       0.0 ps
    ff           173.3 ps       0.0 ps       7.8 ps       0.0 ps
    hold buffers            9971

Run top-36's tree read -39.1 ps (TNS -1,957 ps) with 8,293 hold buffers. The worst endpoints are
the key entry state copies of the issue point's queue selects (-39.2 to -36.3 ps) and the punt
stage's data (-35.7 ps). The leaf nets' slew at TT can only be read on the routes.

Not done in this record: routing, the ECO and mend stages, and signoff. Routing of this tree
started after the record was written.
