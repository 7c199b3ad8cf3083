Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through
it, and again later on the same terms. Each finding below was shown with a failing case. The table
gives the fix in the plan and the test or run that covers it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - Two new flows from one tunnel source both carry the pool's head port and insert with it in different pipes. The reverse map keeps one, and an age-out later frees a port still in use
     - A lookup that may insert takes its port from the pool at issue and holds it against its tag. A hit gives it back
     - Top bench ``pool``: new keys from one tunnel source in consecutive words, no two live bindings share a port
   * - R2
     - serious
     - Refreshes after an epoch tick fill the pending table while later requests are in P0 and P1. One reaches P2 with no free entry, and its write is lost
     - An entry is reserved at acceptance. ``req_ready`` is high only while free entries outnumber the requests in P0 to P2
     - Pipe bench: six back-to-back refreshing hits after a tick, and a burst of inserts with three entries pending
   * - R3
     - serious
     - The sweep invalidates an expired entry in P2 while a lookup of it is in P1. The lookup refreshes it and keeps it, while the age-out frees its port
     - P1 compares with the op in P2 by key and by way and row. One pending entry per way and row. A refresh never revives an entry
     - Pipe bench: a lookup at every spacing around the sweep's read of its expired entry. Pipeline model
   * - R4
     - serious
     - Memories hold random contents after power-up. A stale reverse-map pointer leads into clamped pipe 2, and the sweep reports random ports
     - Pipes clear their ways after each reset. The top clears the reverse map and bitmap with inputs not ready. A pointer into a pipe out of service is no binding
     - Top bench ``resets`` and ``modes``: random memory at time zero, reset in ``FULL``, a pipe 2 and 3 power cycle with pipes 0 and 1 loaded, each followed by downstream traffic
   * - R5
     - serious
     - A long-lived displaced flow keeps refreshing its entry, so ``FILL`` and ``DRAIN`` never end
     - A hit in the old home moves the binding with its port. Idle bindings age out
     - Top bench ``modes``: ``FULL``, ``DRAIN``, ``HALF``, ``FILL``, ``FULL`` with long-lived flows
   * - R6
     - serious
     - In ``DRAIN`` and ``FILL`` half the upstream keys need a second lookup, and one issue slot gives 353 Mpps
     - Up to two requests per cycle to different pipes. The reorder buffers take one response from each pipe per cycle.
       A new lookup yields its pipe for one cycle only to a second lookup or a READ there, and a
       second lookup to another pipe goes beside it, or else a move to another pipe. A move also
       goes beside a second lookup. A waiting upstream lookup and second lookups win their pipe
       over a READ, and a READ wins over moves. A move's map write is offered while the one before
       it is being written. Eight move slots answer their ``MOVE_OUT`` each on its own tag, two
       lookup registers stand behind the first, and pools hold eight ports. A request register
       takes a second READ behind one that is presenting, the reorder buffer inserts its head first
       and gives back ports oldest first, and sixteen headers are held each way. A new binding's
       map insert goes ahead of the moves' map writes, the issue point has twelve key entries, and
       a move that has not started gives its entry to a probe that finds none free. The map engine
       starts ops two cycles apart on alternate macros, and the downstream read goes beside it on
       the other macro
     - Both inputs offered every cycle from the mode write, one new flow in ten drawn at random:
       2,000 input acceptances each way in every 4,000-cycle window from each input's first
       acceptance, in ``DRAIN`` and ``FILL``, on seeds 1 to 1,000 (``make rate-seeds``), and the
       same with eleven new flows in a row soon after each mode write (top bench ``burst``) on seeds
       1 to 300. Top bench ``modes``, held rate: 530.2 Mpps each way
   * - R7
     - serious
     - Full-width queues and 16-entry reorder buffers need about 14,200 flops in the top
     - Queues and reorder buffers sized from the worst round trip, each field held once. The planned
       top size is corrected to 56,000 cells from the full-size synthesis, which closes the finding
     - Top synthesis of runs top-13 and top-14: 55,946 cells against 56,000 planned
   * - R8
     - serious
     - Port registers 260 um from the clock entry miss the 47 ps window, and early port clocks need many hold buffers
     - One balanced tree from the north channel mouth with taps for both port columns, the spine and the pipes
     - Top clock tree run: port skew at SS and FF against 47 ps, hold at FF, hold-buffer count
   * - R9
     - serious
     - Compare in P1 and select in P2 breaks the one-cycle forwarding requirement. In one stage with RVT cells it is 925 to 1,070 ps against 943 ps
     - Compare and select in P1, with the table, comparators and select placed together in SLVT
     - Placed timing of ``bind_pipe`` at SS, pending table to P1 registers
   * - R10
     - minor
     - With VDD_PIPE off and clamps on, ``scan_en`` opens every clamp, and a lost power good does not clamp
     - Clamp enable is (request OR NOT power good) AND NOT ``test_mode``. At gate level the copies of
       the clamp register are scan flops, which shifted their chain with ``scan_en`` high and
       ``test_mode`` low and opened the clamps (run top-19). Every flop of ``u_pipe_power`` now
       takes ``scan_en`` AND ``test_mode`` as its scan enable
     - Four-state clamp simulation with ``scan_en`` high and with power good low: passes on the RTL
       (``make gate-clamp``); on the top's netlist it failed on the tree database of run top-19
       (pipe 2 reached ``scan_out[23]`` at the first shift edge) and passes on the placed database
       of run top-21 (``make gate-clamp-top``)
   * - R11
     - minor
     - ``rst_n`` during through-bus traffic loses words
     - The through-bus stages have no reset
     - Top bench ``resets``
   * - R12
     - minor
     - A reset of one domain with the tick toggle at 1 counts a tick
     - The epoch ignores the toggle during either reset and three cycles after
     - Top bench ``resets``: each reset alone with the toggle at 1
   * - R13
     - minor
     - A UDP header to a TCP-bound port gets the TCP flow's inner address
     - The downstream check compares valid, address, port and protocol
     - Top bench ``punts``
   * - R14
     - minor
     - Pipe pins given as M6 in one place and M5 in another
     - Signal pins on M5, supply pins on M6
     - Floorplan check in CI


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R15
     - serious
     - An address with no free port holds a lookup that may insert. Headers issue in order, so all upstream traffic and configuration stop behind it
     - With no free port in the bitmap or the pool, the lookup goes without insert, and a miss is punted
     - Top bench ``pool``: full address, established flows continue, new ones punted, other addresses and config not held
   * - R16
     - serious
     - Row empty, lookups K1, X, K2 in three cycles with K1 and K2 in one row. K2 sees way 0 free and merges into K1's pending entry, so K1's binding and port are lost
     - Ops compare with the pending entries and the op ahead by row and way, and the pending valid bits overlay the row before the free-way choice, ``READ`` and the sweep
     - Pipe bench ``same_row_inserts``. Pipeline model
   * - R17
     - serious
     - Two packets of one flow hit the old home in ``FILL`` and move it twice, so the key lands in two ways and its port later goes to a second subscriber
     - ``MOVE_IN`` returns an existing entry of the key. ``MOVE_OUT`` carries the key and removes only a matching entry
     - Pipe bench ``ops`` (``MOVE_IN`` twice, ``MOVE_OUT`` twice). Protocol model
   * - R18
     - serious
     - ``MOVE_IN`` into a full row deletes the only copy with no age-out (port leaks), or keeps refreshing it so ``DRAIN`` never ends
     - ``MOVE_OUT`` only after ``MOVE_IN`` succeeds. Old-home lookups never refresh, so a failed move ages out with a report
     - Protocol model. Top bench ``moves``
   * - R19
     - serious
     - A downstream read of a flow being moved reaches the old entry after ``MOVE_OUT`` and is not translated
     - Reverse map updated right after ``MOVE_IN``. ``MOVE_OUT`` waits for reads issued with the old pointer
     - Protocol model. Top bench ``moves``


Model findings
--------------

The message model of the binding protocol found these cases in the top as first built. Each came
with a trace, and each is now a rule of the interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R20
     - serious
     - In ``FILL`` the old entry of a moving flow ages out, so the displaced count reaches zero and ``FULL``, ``DRAIN`` and ``HALF`` are taken before the ``MOVE_IN`` result. Pipe 2 leaves service holding the binding
     - Mode steps are refused while a move is in progress
     - Protocol model. Top bench ``ownership``
   * - R21
     - serious
     - The new entry of a move ages out before ``MOVE_OUT``. Its report frees the port while the old entry still translates
     - Age-out reports of a moving port wait until its ``MOVE_OUT`` is answered
     - Protocol model. Top bench ``ownership``
   * - R22
     - serious
     - A stale age-out report of one entry of a move waits past the move, a later move puts the binding back in that way, and the report frees the port under the live binding
     - No move starts while a report of its port waits, and once a report frees a port the other waiting reports of that port are dropped
     - Protocol model. Top bench ``ownership`` for the first rule; the dropping of the other waiting reports can't be forced from the ports
   * - R23
     - serious
     - Two headers of a displaced flow start two moves. The new entry of the first ages out before the second ``MOVE_IN``, which puts the binding back into the same way. The report waits for the second ``MOVE_OUT``, then matches the map and frees the port under the live binding
     - A ``MOVE_IN`` that inserts makes the waiting reports of its port from that pipe dead
     - Protocol model. Top bench ``ownership``: the second header is timed from the report of a marker binding eight rows ahead, so that the sweep reports the new entry after the second move starts and before its ``MOVE_IN``; the case fails on any other order, and on a ``MOVE_IN`` that leaves the waiting report live



Review of the spine placement, top clock tree and RTL freeze list
------------------------------------------------------------------

The sections Spine placement, Top clock tree and RTL freeze were reviewed on the same terms once
they had changed, against the requirements and the plan alone, before their first full run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R24
     - serious
     - The tree's targets were taken on the earlier outline. On the present one the far pipe pin is
       about 457 um from the clock port, so the pipes' feed is about 260 ps and the mean that matches
       them about 481 ps at SS, not 520 to 550. Building to 550 ps puts up to 69 ps of uncommon delay
       on each side of a crossing, 3.9 to 6.9 ps more derate at SS
     - Targets derived again from the present outline and the pipe's tree views of run pipe-10: mean
       about 480 ps at SS and 306 ps at FF. The tree balances to the pipes' measured insertion, not to
       a fixed mean
     - Top clock tree stage of runs top-17 and top-18: register mean and pipe lead at SS and FF
   * - R25
     - serious
     - The tree is estimated on M5 but routed on M4 to M7. Two first-level legs of 131 um on M4 and M6
       differ by about 15 ps at SS, which can take a port register at +40 ps past 47 ps
     - Open. The router has no layer setting for single nets, so the routed skew is measured, and a
       leg that parts is given a layer by a non-default rule if it fails
     - Port-register skew of the routed top at SS and FF (signoff)
   * - R26
     - serious
     - A leaf group of 32 registers over 40 um of M4 loads its gate with about 28 fF. ICGx4 then gives
       67 ps of clock slew at TT against 60, and sizing toward the mean may pick it. The tree is kept
       from repair, so nothing mends it
     - Groups of at most 24 registers and leaf drivers of at most 8 loads. No size is taken that leaves
       the slew at its loads above 75 ps at SS (about 50 ps at TT), with gates up to ICGx8DC and
       buffers up to BUFx10
     - Clock slew at TT on the routed top (signoff); the tree stage's own slew figure
   * - R27
     - serious
     - A register placed outside the spine, for example a punt output register at the north channel
       mouth, counts at the spine's edge and has up to 128 um of unbalanced wire, about 73 ps late
     - The tree stage reports every register's arrival against the mean, port registers apart, and
       the leaf groups are built at the registers' real positions
     - Top clock tree stage: every register within -34.7 to +33.6 ps of the mean at SS on run top-17
   * - R28
     - minor
     - In a tap with more than 12 leaf cells, registers on different leaf drivers part at the tap,
       so the derates act on about 2 x 135 ps, not on 90 ps
     - The common share is taken as 85% only below one leaf driver; CRPR on the worst paths is
       reported from the tree database
     - Top clock tree stage: CRPR of the worst setup paths (21.96 ps on run top-17)
   * - R29
     - minor
     - The four request queues are placed between the parsers and the spine SRAMs, not beside their
       pipes. Pipe 3's far request pin is then 349 to 429 um away, about 51 ps over the 377 ps outside
       budget on the request bus
     - Open. The port budgets stay as set. The top's own port timing and flat timing across the
       hierarchy show whether the crossings close
     - Flat timing of both levels at SS and FF on the routed databases
   * - R30
     - minor
     - The spine's 474 rows beside the SRAM band cannot hold 513 bus flops at one a row, so at least
       39 bits of the through bus cross the SRAM band on M6
     - Stated. The bus columns run over the SRAMs on M6 where they must
     - Global route of the top: no overflow over the SRAMs
   * - R31
     - serious
     - In ``DRAIN`` with 10% new bindings the key bus must carry about 0.975 grants a cycle (lookups
       0.5, probes 0.25 of which about 90% hit and cost two moves), so any lost grant costs rate, and
       issue order alone cannot reach 530 Mpps
     - A second lookup to another pipe, or else a move to another pipe, goes in the same cycle as an
       upstream lookup (finding R6)
     - Top bench ``modes``: held upstream rate in ``DRAIN`` and ``FILL``
   * - R32
     - minor
     - A lookup of key K during a move of K: its probe misses at the old home once ``MOVE_OUT`` is
       done, and its second lookup could insert K with a new port before the ``MOVE_IN``
     - None needed. ``MOVE_IN`` precedes ``MOVE_OUT`` (R18), so the second lookup finds the moved
       entry, and ``MOVE_IN`` returns an existing entry of the key (R17)
     - Protocol model. Top bench ``moves`` and ``ownership``
   * - R33
     - minor
     - Second lookups leave lowest entry first, not in header order, so the later of two headers of a
       new flow may insert first and the earlier one gets its port
     - None needed. The interface lets a new binding take any free port, and the reorder buffer keeps
       header order at the output
     - Top bench ``pool`` and ``moves``
   * - R34
     - minor
     - The plan gave the pipe's outside budget as 40% of the usable 915 ps (366 ps) while the SDC sets
       40% of the period (377 ps)
     - The plan now says 40% of the period, and 538 ps of the usable 915 inside
     - Pipe constraints (func.sdc) against the plan's budget table
