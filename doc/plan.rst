acamar-nat plan
===============

acamar-nat is the DS-Lite binding engine of the AFTR gateway. One copy serves a 300 Gb/s slice. It
takes IPv4-in-IPv6 headers upstream and IPv4 headers downstream, one of each every two cycles at
1.06 GHz (530 Mpps each way), keeps the bindings between subscriber flows and public address and
port, rewrites the headers, and plans fragments. It is built in ASAP7 at SS, 0.63 V, 100 C, as a top
level ``acamar_nat`` that places four copies of one hardened partition, ``bind_pipe``, with 35 SRAM
macros. Pipes 2 and 3 sit on a rail of their own, VDD_PIPE, which the board turns off in
half-capacity operation.

The ports, registers and the outcome of every meeting of requests are given in the interface note.
This note gives the structure, the floorplan, the clocks, the power plan and the sizes and margins.

Data flow
---------

Upstream and downstream each take one header every two cycles, so the pipes see one request per cycle
in total and each pipe is idle three cycles in four on average. The pipe uses those cycles to commit
its writes and to run its aging sweep.

Upstream, ``us_parse`` registers the word at the west edge, checks it and extracts the 184-bit key
(tunnel source, inner source address, source port, protocol). ``dist`` hashes the key to a pipe and
row, picks the public address from the tunnel source, takes a candidate port from the pool of that
address, and issues a ``LOOKUP`` into the request queue of the pipe. The response comes back with its
tag to ``us_rob``, which puts results back in header order. ``us_rebuild`` writes the public address
and port into the kept header bytes, and the word leaves at the east edge.

Downstream, ``ds_parse`` matches the destination address against the eight public addresses.
``rev_map`` turns public address and port into pipe, way and row, and ``dist`` issues a ``READ``.
``ds_rob`` restores order, the top compares the entry with the header, and ``ds_rebuild`` restores the
inner destination and prepends the IPv6 fields. ``frag_plan`` sends fragment descriptors when the
tunnelled packet exceeds the MTU.

Configuration words travel in the upstream stream, and ``cfg_regs`` answers them on the punt stream
through ``punt_mux``, together with punted headers. ``thru_bus`` carries the packet buffer's 512-bit
write bus across the spine in two register stages. ``pipe_power`` and ``pipe_clamp`` handle the
switchable rail, and ``age_tick`` turns ``ref_clk`` into the 8-bit epoch that every pipe reads.

Top units
---------

================ ===============================================================================
Unit             Function
================ ===============================================================================
``us_parse``     Input register, checks, key and config tag, kept bytes of the upstream header
``ds_parse``     Input register, checks, public address match, kept bytes of the downstream header
``cfg_regs``     Register table, in-band writes and reads, refusal rules, counters
``dist``         Hashes, issue of up to three requests per cycle, per-pipe request queues, moves
``port_alloc``   Bitmap of ports in use (fakeram7_128x64), summary register, per-address pools
``rev_map``      Public address and port to pipe, way and row (two fakeram7_256x256)
``us_rob``       Reorder buffer of upstream results, sixteen headers
``ds_rob``       Reorder buffer of downstream results, eight headers
``us_rebuild``   Upstream header rewrite and checksums
``ds_rebuild``   Downstream header restore, checksums and IPv6 fields
``frag_plan``    Fragment descriptors and the DF punt
``punt_mux``     Punt stream of 128-bit beats
``thru_bus``     Through bus, two stages without reset
``pipe_power``   Power-good synchronizer, pipe 2 and 3 reset, clamp enable
``age_tick``     ``ref_clk`` divider, toggle synchronizer, epoch counter
================ ===============================================================================

SRAMs, clock gates, synchronizers and clamps sit behind wrappers (``sram_*``, ``clock_gate``,
``sync_2ff``, ``reset_sync``, ``pipe_clamp``).

Binding pipe
------------

Each pipe holds ``WAYS`` ways of 256 bindings, planned 4. A way is two 256x128 macros that together
hold one 256-bit entry. The request carries the row, so the pipe does no hashing.

===== ==========================================================================================
Stage Work
===== ==========================================================================================
P0    Request register at the port
P1    SRAM read of all eight macros and per-way key compare in the macro channels. In the same
      cycle, the forwarding check: the key against the pending entries, and the select
P2    Merge of the forwarded entry with the SRAM hit (pending wins), free-way choice on a miss,
      pending-entry allocation
P3    Response register at the port
===== ==========================================================================================

The forwarding check is one cycle so that back-to-back lookups of one key create exactly one
binding. The pending table, its comparators and its select sit together beside the request register
in SLVT cells (finding R9). An entry of the pending table is reserved when a request is accepted, so a
write is never lost for want of an entry (finding R2). Each op also compares with the pending entries
and the op ahead of it by row and way, so that two inserts into one row never take the same way and a
lookup just behind the sweep sees its invalidation (finding R3). The latency from request port to
response port is 4 cycles against the limit of 8, which leaves room for one more stage.

Clocks
------

``clk`` runs at 943 ps. It is one balanced tree from the north channel mouth, down the channel into
the spine, with taps for the west and east port columns, the spine logic and the four pipe clock
pins. The taps for the pipes are balanced against the pipe's own insertion delay. Port budgets count
from the mean arrival at the port registers, and every port register must arrive within 47 ps (5% of
the period) of that mean at every corner (finding R8).

``ref_clk`` (25 MHz) drives only the age tick divider and has a small tree of its own. Three signals
cross between the clocks, each through a two-stage synchronizer: the tick toggle and the divider's
acknowledge into ``clk``, and the divider's request into ``ref_clk``, which then takes the setting
held in ``clk``. ``pipe_pwr_good`` and both reset releases have two-stage synchronizers.

Every flop is on a scan chain. The six flops of the three reset synchronizers keep their
asynchronous reset, which no scan flop of the kit has, so each stays a plain flop with an AO22
scan mux ahead of D (``scan_en`` selects the scan input) and sits on a chain of its own clock. The
tester holds ``rst_n`` and ``ref_rst_n`` high while the chains shift. Every register behind a
synchronizer takes its reset synchronously, so the scan test controls those resets from scan cells
and no ``test_mode`` bypass of the synchronizers is needed. Wide enabled registers are clocked through ``clock_gate`` cells,
whose test enable is ``scan_en``.

=========== ================================== ================================================
Mode        Clocks                             Settings
=========== ================================== ================================================
``func``    ``clk`` 943 ps, ``ref_clk`` 40 ns  ``scan_en`` and ``test_mode`` low
``half``    as ``func``                        Clamps on, pipes 2 and 3 out of service
``shift``   both clocks 5.0 ns                 ``scan_en`` and ``test_mode`` high
=========== ================================== ================================================

Uncertainty is 28 ps for setup and 8 ps for hold. Hold is also met at FF. Cells and nets carry 5%
derates early and late, and the SRAMs 10%, because their Liberty is typical only. Every figure that
rests on the SRAM views is an estimate.

Port budgets
~~~~~~~~~~~~

============================== ======== ========= ==================================================
Ports                          Input    Output    Reason
============================== ======== ========= ==================================================
Headers (``us_``, ``ds_``,     380 ps   420 ps    Requirements, Targets
``frag_``)
Through bus                    330 ps   330 ps    Requirements, Targets
Punt stream                    520 ps   520 ps    The host interface is across the die
Scan ports, ``shift``          30%      30%       Of the 5.0 ns shift period
============================== ======== ========= ==================================================

Every port is driven by a BUFx4 and loaded with 5 fF. Minimum delays are zero.

The pipe's own budgets follow from the spine. The request bus runs from the request register next
to each pipe, and the response bus to the first register of the spine, so each crossing is one
register-to-register path shared by the two levels. Each side outside the pipe gets 40% of the
period, 377 ps, on every request, response, ``rst_n``, ``epoch`` and ``age_limit`` pin. Of the usable
915 ps (943 ps less 28 ps of uncertainty), that leaves 538 ps inside for pin to register, and 161 ps for the
one combinational arc through the pipe, from ``rst_n`` to ``req_ready`` and ``rsp_valid``, which
the pipe gates in the same cycle. Those three pins stand side by side. The scan pins take 60% outside
in ``func`` and 40% in ``shift``, for the route from the south edge.

Top clock tree
~~~~~~~~~~~~~~

The top builds its ``clk`` tree by hand. The tree builder balanced the clock gates against the
registers as if they were sinks, so a gate was clocked one gated subtree ahead of the registers
that drive its enable, and the registers' and gates' trees parted at the trunk's end, so the
5% derates acted on almost the whole insertion.

The insertion is set by the pipes. On the present outline the far pipe clock pins lie about 457 um
of wire from the clock port (234 um down the channel to the spine centre, 106 um north or south
and about 103 um east or west), and buffered wire on M5 costs about 0.57 ps/um at SS, so the pipes'
feed is about 260 ps. With the pipe's own insertion of 192.9 ps at SS and 114.8 ps at FF (tree
views of run pipe-10), the registers' mean is planned at about 480 ps at SS and 306 ps at FF. The
tree does not aim at a fixed mean: delay buffers at the spine centre set the pipes' lead to their
insertion, and a longer register tree would only put uncommon delay on both sides of a crossing.

==================================== ===================== =====================
Target                               SS                    FF
==================================== ===================== =====================
Registers' mean                      about 480 ps          about 306 ps
Every register, from the mean        within 45 ps          within 30 ps
Pipe pins                            mean less 192.9 ps    mean less 114.8 ps
SRAM clock pins, from the mean       within 25 ps          within 25 ps
==================================== ===================== =====================

The port registers thus keep the 47 ps of finding R8 with some room for routing. The trunk and the
delay at the spine centre, about 40% of the insertion, are common to every register of the top.
Two registers on one leaf driver part only below it, so about 85% of their insertion is common
and the derates act on about 90 ps. Two of one tap on different leaf drivers part at the tap, and
the derates act on about 2 x 135 ps. A gate hangs on a leaf driver like a
buffer, so it shares everything above that driver with its own registers and with the others of
its tap region, and leads them by its own delay only.

The tree is built as follows:

* Trunk: BUFx12f at most 100 um apart, from the clock port at the north channel mouth straight
  down the channel to the spine centre.
* H-tree: over the spine (the core's width between the north and south pipes), each level halves
  its box across the longer side with two legs of one length, buffered like the trunk, down to
  taps of at most 2,500 um2 (six levels, 64 taps). Halves without sinks are left out, and a sink
  outside the spine counts at its edge.
* Leaf drivers: each tap's loads are halved into groups of at most 8 within 40 um, each driven by
  a BUFx12f at its centre. Eight is set by the largest gates' clock pins (5.6 fF).
* Leaf cells: the clock gates and the buffers of the free registers. Each gate's registers are
  halved into groups of at most 24 within 40 um. The gate moves to the centre of its first group,
  and a copy of it stands at the centre of each other group. Free registers hang in groups of the
  same size on a buffer of the gates' threshold voltage.
* Balance: taps, leaf drivers and leaf cells are sized level by level toward the registers' mean
  at SS. No size is taken that leaves the clock slew at its loads above 75 ps at SS, which is
  about 50 ps at TT against the limit of 60 ps. Gates go up to ICGx8DC and free-register buffers
  up to BUFx10 for that. A leaf cell that is still early at its smallest size gets a delay buffer
  ahead of it.
* Pipe branch: from the spine centre, a feed to the point midway between the pipe pins, legs north
  and south to the pipes' edge, and legs of one length to the four pins. Delay buffers at the
  spine centre, on the registers' side or the pipes', set the pipes' lead to their insertion.
* SRAM branch: a root buffer and a buffer beside each SRAM clock pin, hung on the net of the
  register tree within 60 um of the SRAMs. The four nets whose arrival should bring them nearest
  the registers' mean are tried in place, since the wire to the root moves the result.
* ``ref_clk``: the tree builder, for its own registers alone.

The tree's buffers are kept from timing repair. The trunk and the H-tree are estimated on M5, and
the router takes the tree's nets down to the leaf cells on M4 to M7. The leaf cells' nets to their
registers are routed from M2 up like signal nets (on run top-36 a gate's net of 24 registers ran
36 um on M2, 60 um on M3 and 16 um on M4), so a long one can exceed the clock slew at its far
registers.

Power
-----

VDD feeds the top, its SRAMs and pipes 0 and 1. VDD_PIPE feeds pipes 2 and 3 through the same pipe
database. VSS is shared and joined in metal.

Every output of pipes 2 and 3, scan outputs included, passes an AND2 clamp in the top, on VDD, next to
the pipe's pins. The clamp enable is (clamp request OR NOT synchronized power good) AND NOT
``test_mode``, so that a lost rail clamps without the host and the chains of pipes 2 and 3 shift in
test (finding R10). The 24 flops of ``u_pipe_power`` (power-good synchronizer, settle count,
clamp register copies and the reset of pipes 2 and 3) take ``scan_en`` AND ``test_mode`` as their
scan enable, from one AND2 that the floorplan script adds, so ``scan_en`` alone never shifts them
and a raised ``scan_en`` in functional operation leaves every clamp as it was. Other state may then
be lost, so ``scan_en`` must be low outside shift. The clamps close on the third edge after power good falls (two synchronizer
stages and the clamp register), so the regulator must keep VDD_PIPE up for four cycles after it lowers
``pipe_pwr_good``. The UPF describes both domains with the clamps as the isolation of the VDD_PIPE outputs,
in one strategy for each clamp register copy, whose isolation signal is that copy's ``clamp_pass[k]``
(low sense).

Power-down runs ``DRAIN``, ``HALF``, clamp request, then the regulator turns VDD_PIPE off. Power-up
runs VDD_PIPE on, synchronized power good, the clamp release (refused until power good has been high
for 16 cycles), the pipes' own clear, then ``FILL``. The clamp register resets to on, and the block
leaves reset in ``HALF``.

Grid
~~~~

The pipe has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top has M7 straps
and M8 and M9 on both rails. Bumps stand on a 50 um grid, with VDD_PIPE bumps only over pipes 2 and 3.

The top's M7 pairs (VDD and VSS) are 10.8 um apart over the spine and 4.32 um over the pipes. M8 and
M9 carry 1.8 um straps in pairs 6.0 um apart over the whole die, which is as close as the deck's 1 um
spacing between long edges allows with 0.2 um to spare. Each pipe draws 48.6 mW through a footprint
of 195 x 128 um, and nearly all of the top's drop is that current spreading from the bumps through
M8 and M9. With the pipes and SRAMs as the only loads, the drop at the east pipes' centres was
13.7 mV (1.95%) with the pairs 8 um apart, as on run top-28, and 9.9 mV (1.41%) with them 5.6 um apart.

Static drop is linear in current, so 3% at 1.25 times peak is 2.4% at peak. The pipe gets 0.6% and
the top 1.8% of the supply, measured at the peak workload: all pipes up, 10% new bindings, the through
bus at 50% toggle, with 2.0 mW per 256x128 macro, 3.5 mW per 256x256 and 0.8 mW per 128x64.

Floorplan
---------

Pipe
~~~~

The eight macros (16.72 x 84.0 um) stand in one row along the outer edge, paired by way with their pin
edges facing a shared channel (MY, channel, R0). The way's compare logic sits in that channel. The
common logic runs in a strip along the spine-facing edge, where all signal pins are, on M5. Supply
pins are on M6 (finding R14). The pipe routes M1 to M6.

The SRAM pins are 24 nm squares on M4, six M4 tracks apart, and they are on the track grid only when
the macro's y is. The macro row therefore stands on a row boundary that puts every pin on a track.

Top
~~~

The block is a rectangle, long side east-west. Pipes 0 (north-west), 1 (south-west), 2 (north-east)
and 3 (south-east) sit two by two. The south pipes are mirrored (MX), so every pipe's pins face the
central spine. The north and south channels between the west and east pipes are 12 um wide. The spine
holds the top logic, the three SRAMs in its centre, and the request queues and clamps next to each
pipe's pins.

Both header inputs and the through bus enter on the west edge, and both header outputs, the fragment
stream and the through bus leave on the east edge, on M4 and M6 within the spine's height. The punt
stream, power good and both clocks are on the north edge at the channel mouth, and resets and scan on
the south edge, on M5 and M7. The top routes M1 to M7. M8 and M9 carry both rails.

The width is the plan's 524 um, with the pipes inset about 61 um from the west and east edges so
that the port columns of the spine run beside them. The height follows from the utilization target
(see the outlines at RTL freeze below).

Spine placement
~~~~~~~~~~~~~~~

The top's movable cells take 10,140 um2 of the 133,690 um2 of core that the pipes, memories, taps
and fixed cells leave free (7.6%, run top-16; 7.3% on the earlier outline with its 274 um spine).
The placer packs cells up to its target density, so at 0.45 the whole top logic formed one block west
of the spine SRAMs with tiles of 10 um up to 51% full, and every request and response bus met in it.
There the detailed router failed on M2 and M3 (runs top-10 and top-11). We place the
spine from its data flow as follows:

* The through bus has no logic between its stages, so its flops are fixed by the floorplan. Each
  stage is a column of 513 flops, the first at a third of the core's width and the second at two
  thirds, with every bit in the row nearest its pin. Each bit then runs straight east in three hops
  of about 175 um, clear of the spine SRAMs, and the bus takes no tracks in the rest of the spine.
  Each column is centred between two of the spine's M7 strap pairs. Under a pair, the via stacks
  down to the rails took M3 beside the flops' pins, and the router left 3 to 4 spacing violations
  in the first column on every run from top-21 to top-28.
* The clamps of pipes 2 and 3 are fixed in the rows under the pins they serve (see Power).
* Every other cell is placed by timing and wire length at a target density of 0.20, which is near
  the spine's real use with room for the repair buffers. On the netlist of run top-14 this puts the
  upstream parser at the west edge (its registers at x 58 to 166 um), the issue point and the four
  queues in the north half between the parser and the SRAMs, the reverse map and the allocator
  around their SRAMs, the reorder buffers east of the SRAMs, and the downstream rebuilder's held
  bytes along the south half from x 128 to 488 um.
* Cells keep the flow's padding of one site on each side for pin access.

Two other schemes were tried on the netlist of run top-14 and judged at placement. Fences for each
unit's registers (parsers at the west edge, reorder buffers and rebuilders at the east edge, each
queue against the inner half of its pipe's pin edge, the issue point, reverse map and allocator
around the SRAMs) made the global placer diverge (GPL-0307), because every cell outside the fences
was kept out of them. Fixing each queue's head and reply registers under its pipe's pins took the
worst setup slack at placement from -19.4 ps to -207.6 ps, since the issue point's state then waits
on replies from four pipe edges. Neither is used.

Fixing each output stream's output register, skid and valid flops beside the stream's pins was
tried on the RTL of run top-24, since its ready inputs reach the output gates late. In the north
channel (run top-25) the punt stage's flops were clocked 100 ps after the registers' mean, because
the channel lies outside the spine that the H-tree covers, and the port registers spread to
+57.1 ps. With the punt stage under the channel mouth and the header and fragment stages in a
column at the east edge (run top-26), the long wire moved from the ready inputs to the output
registers' data inputs and the tree missed by 101.4 ps (TNS -65.7 ns, against -71.9 ps and -9.5 ns
on run top-24). Neither is used.

The figures of each scheme are in the run records of runs top-15 and top-24 to top-26. The per-tile cell density and the
global route's use of each tile are drawn by ``make top-maps``.

RTL freeze and outlines
-----------------------

The RTL is frozen as of commit ab5001d. A later change needs a reason from a report, a review or a
failing test, and is listed here with it.

* ``rev_map`` and ``acamar_nat``: a ``MOVE_IN`` that inserts marks the waiting age-out reports of
  its port from that pipe dead (finding R23). The protocol model found a report that freed a port
  under a live binding after two moves of one flow, and the top bench's ``ownership`` run failed on
  the frozen RTL once the case was written. The physical runs of this note (pipe-4, top-9) are of
  the frozen RTL.
* ``ds_rebuild``: the skid gate and the output gate open on enables taken from registers alone
  (``head_valid & ~out_skid_valid``, and ``port_free & (out_skid_valid | head_valid)``), supersets
  of the exact loads. The whole signoff run of run top-11 missed setup by 374.6 ps at SS on the
  output gate's enable, which reached back through the fragment plan; at the tree of an exploration
  run on this RTL those endpoints read -274.6 ps against -422.2 ps. An extra load takes a word in a
  cycle that shows no valid word. Bench, coverage and mutants pass on it.
* ``distributor`` and ``acamar_nat``: each request queue takes its key from a select of its own,
  driven by its own copy of the entry states, and the copies are kept in synthesis. On the tree
  database of run top-13 at SS, ``u_dist.state[3][1]`` started 725 of the 1,800 failing setup
  endpoints, the spare-key inputs of the four queues (worst -82.9 ps, with 825 ps of data through
  10 buffers and 9 gates). Alone, the change takes the synthesized top from 55,946 to 61,139 cells.
* ``distributor``, ``move_seq``, ``nat_pkg``, ``pipe_count`` and ``acamar_nat``: a new upstream
  lookup leaves the key bus for one cycle to a waiting second lookup, a second lookup whose pipe a READ
  takes gives way to the next one, the move sequencer has eight slots and lets each slot's
  ``MOVE_OUT`` be answered on its own tag, and the upstream hold and reorder buffer take twelve
  headers. The top bench's ``modes`` run held 472.4 Mpps upstream in ``DRAIN`` and 502.0 in
  ``FILL`` against 530 (finding R6), because second lookups waited for the bus until the ten
  headers in flight filled the hold, and moves kept every entry of the issue point so that probes
  could not be issued. The same run now gives 526.0 and 518.5 Mpps, so R6 stays open. Alone, the
  change takes the synthesized top to 60,029 cells, and with the key selects above to 63,955, over
  the planned 56,000. The binding protocol model answers each ``MOVE_OUT`` on its own as well.
* ``req_queue``: the spare and head registers and their keys load whenever they are free (gate
  enables ``vacant`` and ``head_free``), and their words count only through ``spare_valid`` and
  ``head_valid``. On the tree database of run top-17 the four key gates' enables were the worst
  endpoints at SS (-235.6 ps), reached from the downstream reorder buffer through the issue
  choice, the offer and ``taken``. The late offer now reaches data pins only.
* ``distributor``: a queue's key select takes the first entry that waits on its own pipe (a
  registered bit per entry and queue), with no term of the READ, which excludes pipes, not
  entries. The second-lookup choice is made from the registers for each pipe that the READ can
  take and for none, and the READ picks one of the five. The key store entries load while they
  are free, from the entry states alone. On run top-17 the READ offer reached the queues' key
  registers through the eight-entry priority chain (-133.2 ps at SS on the head keys).
* ``move_seq``: the next move request is made ready for the registered one kept and for it
  taken, and the grant picks one, and the map write is offered from registers. The grant came from
  the issue point into the slot search (-101.4 ps placed on run top-18), and the map location
  went through the slot search onto the reverse map's SRAM address (-147.0 ps after the tree). A
  move's map write now goes out a cycle later.
* ``rev_map``: the second register of each pipe's report pair takes every report (enable
  ``age_push``), since a push never meets a full pair that is not popped. Its enable had waited
  for the engine's pop (-112.2 ps after the tree on run top-18).
* ``us_parse``, ``us_hold`` and ``header_pkg``: the parser pushes the IPv4 checksum and the L4
  partial sum in carry-save form, and the hold adds them up in the cycle after the push into
  registers of their own in each entry. Only the fold of the tunnel source is registered with the
  input word, and the public address is selected from it in the next cycle, in the last two adder
  levels of the sums. The hold keeps its head's address index and L4 partial sum in a head register.
  At placement of run top-18 the hold entries' sum bits missed by 79.2 ps (360 endpoints), through
  the one's-complement adder and a fanout of 12 across the spine, ``u_us_parse.public_ip`` by 46.8
  ps behind the input delay and a select fanout of 96, and ``u_us_rebuild.out_word`` by 72.8 ps
  behind the 12-way head read.
* ``us_rebuild`` and ``us_rob``: a refused header leaves the hold one cycle after its punt starts,
  a taken give-back or map insert clears its flag one cycle later from a register, and the port
  base is picked into one register at the allocation. The hold's count and ``head_select`` (-94 ps
  after the tree of run top-17), ``u_us_rob.insert`` (-48.6 ps) and ``u_us_rob.give`` (-41.5 ps)
  ended behind the punt arbitration and the late readies of the map engine and the port allocator.
* ``port_alloc``: the refill engine takes its op choice into its op registers a cycle before the op
  starts, the waiting lookup is registered before it enters the choice, and the bitmap takes its
  address and enables from registers. On run top-18 the issue point's lookup address reached the
  refill start through 13 gates and 7 buffers and fanned out to the FIFO and reservation registers
  and the bitmap's address (-74.5 to -56.6 ps placed). A refill for a waiting lookup starts up to two
  cycles later.
* ``cfg_regs``: the gates of ``PUB``, ``TUNNEL``, ``AFTR_HI`` and ``AFTR_LO`` open in every cycle in
  which a write waits only for the punt stream, and the counters take their event strobes through a
  register and read as their value plus the pending event. After the tree of run top-17 these
  enables read -136 ps, -112 ps and -93 ps behind the punt arbitration and the age-out count. No
  upstream header is in the block while such a write waits, and downstream headers in flight may
  see either value, so the earlier load cannot be seen.
* ``ds_rob``, ``move_seq`` and ``acamar_nat``: after its map write, a move waits only for the
  downstream lookups that read the map at its own port, not for every lookup and READ in flight.
  In a trace of the ``modes`` run a move kept its issue-point entry for 32.0 cycles, 8.6 of them in
  this wait, so that probes found no free entry at the start of ``FILL`` (finding R6). It now keeps
  it for 27.8 cycles, and the input cycles lost in the ``FILL`` window fall from 17 to 9. The
  binding protocol model waits in the same way.

* ``ds_rebuild`` and ``ds_hold``: the result queue's read pointer has four copies kept in
  synthesis, one for each group of selected fields, and the inner address and port are reduced to
  the two L4 terms as a result is taken. The head fields that the outcome and the sums need first
  are held in a register loaded every cycle from the entry that will be head after the edge. Run
  top-18 placed ``u_ds_rebuild.out_word`` at -93.3 ps and ``skid_word`` at -69.9 ps at SS, on paths
  from ``result_read`` through a buffer of fanout 14 (332 ps to the select) and about 25 levels of
  adder.
* ``ds_parse``: each public address's port range is compared in pieces of at most six bits in the
  first cycle, and the lowest hit is taken in the second. The header's sum terms are added byte by
  byte in the first cycle and joined with the end-around carry in the second. Run top-18 placed
  ``check_addr`` at -60.1 ps and ``check_slot`` at -54.2 ps (a 17-bit subtract and an 8-stage
  priority chain), and the hold entries' sum fields at -57.1 ps.
* ``punt_mux``: the beat word is chosen by ``busy``, and the skid and output gates open on an empty
  skid and a free port, supersets of their loads taken from registers and ``punt_ready``. Run top-18
  placed ``u_punt_mux.punt_data`` at -67.3 ps from the downstream hold through the outcome and the
  start, and run top-19's tree put ``u_out_gate``'s enable at -97.4 ps.

* ``port_alloc``: a clear writes zero into the bitmap whatever the row register holds. After a
  FLUSH the register still held the last op's row in the first clear cycle, so bitmap row 0 took it:
  the top bench's ``pool`` run, which now binds all 1,024 ports of address 0 after a FLUSH, handed
  out 960 and never ports 0 to 63. It hands out all 1,024 with the fix.
* ``cfg_regs`` and ``acamar_nat``: the distributor, the move sequencer and the in-service set of
  the queues, age reports and downstream reorder buffer each take a copy of the mode, loaded with
  the control register and kept in synthesis. After the tree of run top-21 the mode register,
  placed at x 162 um, started the worst path of nearly every failing group at SS: to the
  distributor's entry states and key copies (-145.2 ps, about 300 ps of wire out to the move
  sequencer at x 450 um and back), the upstream hold's gates, the move slots and the queues' head
  registers. The copies always hold the mode's value, so nothing changes at the ports.

* ``rev_map`` and ``req_queue``: the gates of the age-report head, and of the queue head and its
  key, open on supersets of their loads taken from registers (``back_valid | age_push`` and
  ``!head_valid | req_valid``), and each register keeps its value unless its exact load holds.
  After the tree of run top-22 the engine's pop reached the age-report gates at -138.1 ps at SS and
  the pipes' ``req_ready`` the queue head gates at -114.8 ps (placement estimate). These late
  signals now reach data pins only. The same was tried on the punt output register, whose gate
  ``punt_ready`` reached at -104.4 ps, and was not adopted: a stuck-open mutant of its superset
  changes nothing at the ports, and took the top's mutants from 26 to 25 of 30, under the bar.

* ``distributor`` and ``acamar_nat``: a second lookup goes to its pipe in the same cycle as an
  upstream lookup to another pipe, so each request queue takes its command from a select of its
  own. A lookup that arrives while the lookup register still waits is held in a second register
  behind it. Every public address has a pool of eight ports, and the upstream hold and reorder
  buffer take thirteen headers. The top bench's ``modes`` run held 528.9 Mpps upstream in
  ``DRAIN`` and 528.4 in ``FILL`` on its default seed, and 525.5 to 529.7 and 528.4 to 530.2 on
  seeds 1 to 10, against 530 (finding R6). In traces of its held windows no move was under way,
  since the flows had moved before, and every probe missed and needed a second lookup. Over seeds
  1 to 10 the input lost 161 cycles in ``DRAIN`` and 60 in ``FILL``. Of these, 112 were lost while
  a lookup waited for an empty pool, with three or four lookups of its address in flight. Another
  80 were lost while the hold was full, because a probe and its second lookup take 18 cycles
  against the 24 that twelve headers cover. The last 29 were lost while a lookup that had left its
  first cycle to a second lookup on its own pipe found that queue full behind a stalled pipe. The
  same run now holds 530.2 Mpps in both modes on its default seed, and at least 530.0 on seeds 1 to
  30. Alone, the change takes the synthesized top from 65,153 to 68,890 cells.

* ``ds_rebuild``, ``distributor``, ``cfg_regs`` and ``acamar_nat``: ``ds_out_ready`` and the lookup
  register's load reach data pins, not clock-gate enables, and the mode copies are split by user.
  Signoff's timing of run top-24 (func at SS) missed by 59.7 ps on the downstream output gate's
  enable, 416 ps of buffers from ``ds_out_ready`` to gate copies that were clocked 120 ps ahead of
  the registers' mean; by 22.9 ps on the lookup gate's enable ``lk_free``, 20 levels from the entry
  states; and by 33.6 and 31.6 ps from the shared copies ``mode_pipes`` and ``mode_move``, each with
  50 to 100 ps of wire ahead of its first gate. Now the downstream output stage is two entries,
  written in turn into the free one from flops alone and read in turn at the port, so that
  ``ds_out_ready`` reaches only the read pointer, the two valid flags, ``ds_out_valid`` and
  ``ds_sent``. The port shows the entry under the read pointer, with the same cycle behaviour as
  the output register and skid before. The AFTR address and hop limit are taken as a word is
  written into its entry, not as it enters the output register. The lookup register keeps its
  lookup by ``lk_free`` as a select, and its gate opens whenever a lookup waits to enter it
  (``next_valid || us_lk_valid``). With the gate closed the register is empty in the next cycle.
  The mode copies for the queues of pipes 2 and 3, the age reports, the reorder buffer and the move
  sequencer each hold only whether pipes 2 and 3 are in service, one kept flop each. Top bench,
  coverage and mutants pass, and the bench's rates are unchanged. On the tree of run top-27 the
  downstream output stage read -37.4 ps (the gate -83.7 ps on run top-24's tree), the lookup gate
  met (-76.7 ps) and the queues' head keys -30.9 ps (-45.9 ps). The same was tried on the punt
  output register, clocked every cycle with ``punt_ready`` as its select, and was not kept: run
  top-27's tree missed by 101.3 ps on 128 of its data inputs, since ``punt_ready`` reaches them
  through about 200 ps of wire, against -39.2 ps on the punt outputs with the gate.

* ``age_tick``: the ``AGE`` divider setting crosses into ``ref_clk`` in a four-phase request and
  acknowledge, and after ``rst_n`` the ``epoch`` counts no tick until the reset setting has been
  acknowledged. The toggle it replaces had no acknowledge, so two writes within one ``ref_clk``
  period cancelled, and the release of ``rst_n`` could cancel the reload of the reset setting.

* ``req_queue`` and ``acamar_nat``: the request register of a pipe that is clamped or in reset
  takes every request at once and answers each request in flight in its own slot, as a miss, an
  empty ``READ`` or an ``ACK`` without a hit. Before, a pipe reset dropped its requests in flight,
  and the reorder buffers and moves waited for them until ``rst_n``.

* ``req_queue``, ``distributor``, ``us_rob``, ``ds_rebuild`` and ``acamar_nat``: with both inputs
  offered every cycle in ``DRAIN`` and ``FILL``, a request register takes a second ``READ`` behind
  one that is presenting, second lookups win their pipe over a ``READ``, the upstream reorder buffer
  inserts its head and gives back its tail's port first, and sixteen headers are held each way.
  The parsers take at most one header every two cycles and never two in a row, so any stall loses
  its slot (finding R6). The synthesized top grows from 71,199 to 75,300 cells.

* ``distributor``, ``move_seq`` and ``us_rob``: a move goes beside an upstream lookup to another
  pipe, a ``MOVE_OUT`` wins its pipe over a ``READ`` and frees its key entry at the grant, the move
  sequencer offers the next map write while one is written, and the upstream reorder buffer gives
  ports back oldest first from its tail. Before, the moves started by a mode write could hold all
  eight key entries, and an old give-back could wait behind younger ones while its address's pool
  and FIFO were full, so the first window after the write lost 1 to 3 acceptances on 3 of seeds 1
  to 24. The ``rate`` run now holds 2,000 on every seed, and the ``ownership`` run's stale-report
  case times its second header from the sweep.

* ``distributor``, ``us_rob``, ``port_alloc`` and ``acamar_nat``: each entry's pipe compare with
  the upstream lookup is a register, the probe tag is compared on every lane at once, the second
  lookup's take is worked out per entry with the queue's vacancy last, and the allocator sends its
  registered ``give_open`` for each address instead of a ``give_ready`` chosen by ``give_addr``. The
  cycle behaviour is unchanged. On the synthesized netlist these paths gain 137 ps and 255 ps, and
  the synthesized top grows to 76,758 cells with the item above. Run top-32 (the RTL before these
  two items) missed by 63.8 ps after its ECO stage on the distributor's path, and run top-33 placed
  at -7.3 ps.

* ``rev_map``, ``move_seq``, ``distributor`` and ``acamar_nat``: a new binding's map insert goes
  ahead of a move's map write, and a waiting move goes after three inserts in a row
  (``insert_run``), so moves are never held for longer, and the issue point has more key entries. With
  both inputs offered every cycle from the mode write and one new flow in ten drawn at random, an
  insert at the upstream reorder buffer's head waited up to 18 cycles behind the moves that the
  write started, and five moves and three probes held all eight entries up to 1,150 cycles after
  the write. The synthesized top grows to 79,595 cells with the item below.
* ``ds_hold``, ``distributor``, ``us_rob`` and ``port_alloc``: the downstream hold reads its head
  through four kept copies of the head select, one for each quarter of the entry word, each key
  entry's pipe compare for a new lookup is made ahead for all four homes and picked by the key's
  hash, and the upstream reorder buffer hands the allocator its give-back one-hot by address
  (``give_to``). The cycle behaviour is unchanged. After run top-33's tree the head select's
  buffers took 220 ps ahead of the punt stage's data (-32.2 ps) and the hash reached
  ``entry_off`` at -26.7 ps; with the first two changes (run top-35) the worst path was the
  give-back's address compare into the pools' write enables (-31.8 ps).
* ``distributor`` and ``acamar_nat``: two registers hold the lookups that arrive behind a waiting
  lookup, a ``READ`` wins its pipe over an upstream lookup in the lookup's first cycle and over
  moves, a move also goes beside a second lookup to a pipe where no other second lookup waits, a
  move that has not started gives up its key entry to an upstream probe that finds none free, and
  the issue point has twelve key entries. Judged from each input's first acceptance after the mode
  write, the ``rate`` run lost input slots on every one of seeds 1 to 48, all within about 1,000
  cycles of the write (worst window 1,969 downstream in ``FILL``, 1,995 upstream in ``DRAIN`` and
  ``FILL``). In ``FILL`` every lookup, ``READ`` and ``MOVE_OUT`` goes to pipes 0 and 1, and the
  ``READ`` lost its pipe to lookups and ``MOVE_OUT`` until the downstream hold filled. In ``DRAIN``
  the moves that the write starts waited for the eight move slots in their key entries and held
  every entry, so probes waited. And a pipe that holds its requests for two cycles while its
  inserts wait to commit closed the header input behind a waiting lookup. Every window now holds
  2,000 each way on seeds 1 to 400. The synthesized top grows to 84,112 cells.
* ``rev_map`` and ``us_rob``: the map engine starts an op in the write cycle of the one before
  when that one writes the other macro, so ops on alternate macros take two cycles, and the
  downstream path reads beside the engine from the macro that the engine neither reads nor
  writes, with an entry select of its own. The engine goes first where both want one macro, and a
  move's map write waits behind at most fifteen inserts in a row. In ``DRAIN`` and ``FILL`` the
  engine had taken one op every three to four cycles, shared between new bindings' inserts and
  the moves' map writes that the mode write starts, and a new binding leaves the upstream reorder
  buffer only once its insert has started. So a run of new flows soon after the write (ten among
  seventeen headers) filled the buffer's sixteen entries and closed the upstream input for one or
  two slots, in about one run in 240 of the ``rate`` workload. The bench's ``burst`` run, eleven
  new flows in a row 48 headers after the write to ``DRAIN`` and 72 after ``FILL``, held 1,992 to
  1,997 upstream in its worst window on seeds 1 to 20 before the change.
* ``req_queue``: the head and the spare are two slots and a head pointer. A word is written only
  into the slot that is not the head, whenever it is vacant, and the pointer moves when the head
  loads, so the pipe's ``req_ready`` steers the pointer and the flags but no word register. The
  cycle behaviour is unchanged. Before, ``req_ready`` (600.7 ps after the pipe's clock pin)
  selected the D input of all 230 head flops, and run top-37 missed setup there by 9.7 ps after
  its mend stage.

The ``ds_rebuild``, ``ds_parse`` and ``punt_mux`` items and the bitmap clear were first placed in run
top-21, the mode copies in run top-22, and the gate supersets above (with the punt register's) in
run top-23. The issue and pool change for finding R6 was first placed in run top-24, with every item
above, and that run met setup within 36.9 ps after its ECO stage (hold met). The two-entry
downstream output stage, the lookup register's select and the split mode copies were first placed in
run top-27, and run top-28 met setup within 14.5 ps after its ECO stage. The ``age_tick``,
``req_queue`` and R6 items above were first placed in run top-31, the next two items in run
top-33, the next two in run top-36, and the last in run top-37.

The outlines are derived from the placed area at the freeze, standard cells, taps and macros over
the core, with the pipes counted by their footprint at the top. Core and die differ by the 0.54 um
margin on each side (0.7 um at the pipe, whose die is rounded to the placement grid).

========== ======== ============================= ============== ================ =================
Level      Target   Placed area at freeze         Derived core   Core as built    Die as built
========== ======== ============================= ============== ================ =================
bind_pipe  54%      13,233 um2 (run pipe-4)       24,506 um2     193.8 x 126.9 um 194.9 x 128.0 um
                                                                 (24,587 um2,     (24,947 um2)
                                                                 54.5% final)
acamar_nat 48%      123,100 um2 (run top-31       256,500 um2    524.0 x 488.2 um 525.1 x 489.2 um
                    final, pipes of run pipe-10)                 (255,804 um2,    (256,898 um2)
                                                                 48.2% final,
                                                                 run top-32)
========== ======== ============================= ============== ================ =================

Both levels meet their targets. The pipe's core of 24,506 um2 holds the 84 um macro row and a strip
for the common logic. At a width of 235 um, with way channels of 25.3 um, the strip was only 20 um,
which did not route: the detailed router still had 12,208 violations after five passes (run route-1),
and global routing overflowed where the way channels meet the strip once the cells were padded (run
route-2). Runs route-5 to pipe-9 were therefore built at 49.4% with a strip of 29.7 um. The outline
now narrows the way channels to 15.0 um, which still carry each way's vertical wires and compare
logic, and gives the height to a strip of 42.7 um. It routed clean in eight passes (run pipe-10).

At the top, the outline was first derived from the pipes' footprints of 4 x 24,947 um2 and the
spine's memories, cells and taps of run top-9 (17,900 um2), which gave a core 468 um tall. The R6
rate change and its hold buffers took run top-31's final area to 123,100 um2, 50.2% of that core,
so the height is now 123,100 / 0.48 / 524 = 489 um, taken as 488 um. That leaves a spine of 232 um
between the north and south pipes and port columns of about 61 um beside the pipes.

Sizes
-----

The planned sizes follow the sizes measured at full size with ``WAYS`` at 4: 12,500 cells for the
pipe and 56,000 for the top, each with a ceiling of twice that. The pipe came to 12,453 cells at its
first synthesis (run pipe-1) and 12,294 at run pipe-3, below the requirements' estimate of 22,000, so
``WAYS`` stays at its largest accepted value, 4. The top came to 38,124 cells at its third placement
(run top-3) and to 55,946 at the synthesis of runs top-13 and top-14, against an estimate of 17,000.
Most of the excess is the header path: the input and output registers, the through bus (1,024
flops) and the header bytes held for the trip east. The queue spares, output skids and move slots of
the timing work added about 12,000 more. Finding R7 was the top's estimate of 17,000, and it is
closed by the planned size of 56,000. The counts and the runs that gave them are in the run records.
