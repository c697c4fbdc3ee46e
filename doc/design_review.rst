Binnacle-DTU design review
==========================

The architecture was reviewed before design work by working concrete cases
through it: burst and trickle traffic, stalls, resets and flushes, the timing
budgets at both clocks, the floorplan areas and routing layers, and the power
of the macros. Each fault in rows R1 to R12 was shown with its failing case
and is fixed in the specification. Rows R13 to R15 are faults of the
specification found later in simulation and in the RTL, and two of them stay
open as known weaknesses. Rows R16 to R20 come from a second reading of the
plan after RTL freeze. Each case holds for the plan as written, and each was
run as a directed test on the frozen RTL, which already handles it, so the
RTL was not changed. Each test was also run on a copy of the RTL with the
plan's behaviour put back, and failed there.

Rows R21 to R29 close gaps between the specification, the reference model,
the bench and the built design that remained after both revisions were signed
off. None of them showed a fault at the ports, so the RTL was not changed, and
the weaknesses they found are listed in the specification.

Row R30 is the functional defect that revision 3 fixes, and rows E1 to E5 are
faults found in one reading of the plan for that ECO, across the requirements,
the released design and the plan. Each was fixed in the plan before the work
started.

Rows P1 to P5 come from one reading of the power recovery plan of revision 4,
across its parts, before the work started. Each was fixed in the plan.

Rows M1 to M5 come from one reading of the plan for the spare-cell base
(revision 5) and the metal-only fix of the idle case (revision 6), across its
parts, before the work started. Each was fixed in the plan.

The last column names the test or run that covers each row, and runs that do
not exist yet are marked planned. The testbench's twelve runs (``workload``,
``latency``, ``out_of_order``, ``same_parity``, ``overrun``, ``filter``,
``backpressure``, ``flush_sync``, ``resets``, ``directed``, and ``random`` with
seeds 1 and 2) all pass on the current RTL. A test named below inside a run
also runs alone with its own ``+test=`` name.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 400-cycle burst at four in-order accesses a cycle, 6 bytes each,
       leaves about 560 records inside at the last access, against 512 window
       slots and about 21 pipeline places. The FIFO drains exactly one word a
       cycle, so a credit of free FIFO words never stops the head and bytes
       are lost uncounted.
     - high
     - 40-word packet buffer ahead of the FIFO, byte credit of 640 bytes
       between C3 and that buffer (19 bytes charged at C3, corrected at C6),
       FIFO space checked only for ATB stalls, credit shared by backlog
     - ``model/burst_model.py`` (no drop, peak 240 of 248 slots) and
       ``+test=workload`` (no overflow record, ``PEAK`` 240, 16.00 bytes a
       cycle)
   * - R2
     - Holding a partial word until the pipeline behind it is empty puts key 0
       of a trickle (keys at cycles 0, 3 and 6) on ATB at cycle 17 or later.
       Without write-through in the FIFO macros a lone access takes 13 cycles.
     - high
     - a word leaves when full or one cycle after its first byte, byte count
       per word, bypass past the empty FIFO
     - ``+test=latency`` (13 cycles for lone accesses and trickles at
       spacings 1 to 8) and the burst model (13 cycles)
   * - R3
     - With a registered ``atb_ready``, a FIFO read issued in the cycle ready
       falls is overwritten before it is captured and one word is lost.
       Reading only after acceptance halves the drain to 8 bytes a cycle.
     - high
     - two-word skid register after the FIFO read, a read issued only when
       the skid has room for every read in flight
     - ``+test=backpressure`` (random and alternate-cycle drops of
       ``atb_ready``) and ``+test=workload`` (16.00 bytes a cycle)
   * - R4
     - Lane 0 misses and replaces cache entry p holding V while lane 1 of the
       same core and cycle carries V and hits p. The decoder applies lane 0's
       insert first and rebuilds the wrong value for lane 1.
     - high
     - lane 1 never matches the entry lane 0 replaces, a lane 1 value equal to
       lane 0's is sent as index p, a lane 1 miss goes to p+1
     - ``+test=directed`` (evicted value in the next lane and the next
       cycle)
   * - R5
     - A copy loop sends same-parity pairs (keys 100 and 102, then 104 and
       106). The one-record bank buffer drops 106, its slot stays empty and
       the head waits a whole timeout while the window overruns.
     - high
     - a bank-buffer drop marks its slot lost and the head passes it at once.
       The buffer depth is part of the requirements, so such drops are
       counted, not prevented.
     - Murphi pipeline model (``model_checking.rst``) and
       ``+test=same_parity`` (copy loop, two drops in every eight keys, no
       record waits over 100 cycles)
   * - R6
     - After a long ATB stall the window overruns, keys 512 ahead are taken as
       late, and the head waits about 380 cycles on slots whose accesses were
       dropped. After enable or reset the head starts at 0 while the cores are
       elsewhere. Key head+256 could land in the head's own slot.
     - high
     - window of offsets 0 to 255, no late keys while overrun, head
       resynchronized at an empty slot with nothing held, head taken from the
       first access after enable and reset
     - Murphi message model, ``+test=overrun`` (key wrap, 1,000-cycle ATB
       stall, enable in mid-traffic) and ``+test=resets``
   * - R7
     - A wait timer restarted at every gap makes record 9 wait about 204
       cycles with misses at keys 0 and 8 and a timeout of 100, and the nth
       record wait n timeouts with a miss every eighth key.
     - high
     - release timed per record through a four-entry checkpoint queue per
       core
     - Murphi message model (every record leaves within the timeout, credit
       permitting) and ``+test=out_of_order`` (periodic late keys)
   * - R8
     - A flush with an idle window sends the head ahead of the cores, so the
       next accesses are late or too far ahead. With sparse traffic the head
       could pass a key still in C0.
     - high
     - flush latches the newest accepted key per core and forced release stops
       there. Release never passes a key that has not been written.
     - Murphi message model and ``+test=flush_sync`` (idle window, traffic,
       ``atb_ready`` low)
   * - R9
     - A gate near the clock root, enabled from ``accN_valid`` or
       ``atb_ready``, sees the clock 150 to 250 ps early. After the port
       budget, port buffer, gate setup and derate the enable fails at SS,
       and more so at 888.9 ps.
     - medium
     - C0 gates and gates enabled from ``atb_ready`` are leaf gates beside
       their registers
     - sign-off slack in ``func`` at 925.9 ps on the routed revision 1 layout
       (setup and hold met at SS, TT and FF, runs L4 and L5 in ``runs/``), and
       at 888.9 ps on revision 2 (run E1)
   * - R10
     - Sign-off adds the macro power figures on top of the Liberty clock power
       (about 2.9 mW a clock pin at 1.08 GHz), so a busy macro draws about
       8 mW, not 2.5 or 1.2.
     - medium
     - straps and stacks over every macro sized for 8.6 mW at 1.125 GHz,
       macro clocks gated when idle
     - sign-off ``ir`` passed on revision 1 (runs L4 and L5) and on revision 2
       with the workload at 888.9 ps (run E1)
   * - R11
     - A window row from 0.2 to 0.5 of the width leaves a 16 um gap, about
       405 um2 against about 500 um2 of slot state, C4 registers, hold
       buffers and head. Only M6 runs west to east over a macro, and about
       470 signals a core would need 90% of it.
     - medium
     - 28 um gap between each core's banks, buses crossing in the middle band
       on M4 and M6, macro pins facing open rows
     - global route of run L5: 10 gcell edges one track over the adjusted
       capacity (19 in runs L1 to L4), none over the real one, 0 router
       violations, layout picture in ``doc/images/layout.png``
   * - R12
     - Slot state (13% of the flip-flops) had no clock gate. About 2,900 hold
       buffers at the macro inputs were not counted. SDFHx1 clock-to-Q is
       116 ps, leaving about 700 ps of logic a stage, not 720.
     - medium
     - slot state gated in groups of 16, hold buffers in the area estimate,
       timing budget corrected
     - idle power check (``make idle-power``: 13.74% of full load on run L5),
       ``+test=filter`` and the synthesis cell count by unit (``make synth``,
       1,229 flip-flops and 28 clock gates a window)
   * - R13
     - After a long ATB stall every drop made an overflow record, which took
       the issue slot ahead of the 256 held records, and the head then stayed
       at a key that looked only 102 keys ahead, because a key of a later lap
       cannot be told from one in the window. The overrun run lost 801
       accesses a core.
     - high
     - an overrun window drops every access, passes its empty slots as lost
       while records are held, holds its overflow record back, and then
       resynchronizes to the key after the newest one seen
     - ``+test=overrun``: a 1,000-cycle stall, a 1,150-cycle stall with no
       drop from 200 cycles after, a 1,500-cycle stall after which overrun
       clears within 600 cycles, and ``TIMEOUT`` 0 with withheld keys
   * - R14
     - Resynchronizing to the key after the last access moves the head back
       when that access is a straggler older than the head.
     - low
     - none in revisions 1 and 2. The head always jumps, because a stream
       that ran 768 to 1,023 keys on during the overrun aliases to a key
       behind the head, and only the jump puts the head in front of it again.
       Fixed in revision 3 (R30)
     - ``+test=resync_rule`` of revision 3 (R30)
   * - R15
     - A record in the bank buffer whose key the head has passed is sent as
       late. The head never passes an empty slot that the buffer holds, so
       such a record always repeats a key whose slot was taken, and a
       duplicate leaves as a late record.
     - low
     - none yet. Dropping and counting it would be correct, and the RTL
       still sends it as late. Listed as a known weakness.
     - not covered
   * - R16
     - A packet buffer that returns 16 bytes for every word it passes on
       returns more than was charged for a word that leaves partly filled.
       About 60 isolated records, each leaving alone in a partial word, then
       leave the pool far above the buffer, and a later ATB stall under heavy
       traffic overwrites bytes not yet sent.
     - high
     - a leaving word returns only its byte count, so the pool is exactly 640
       bytes whenever the unit is idle (specification, Credit)
     - ``+test=partial_word_credit`` in ``backpressure`` (64 isolated records,
       idle and a flush, then long packets through a 500-cycle stall)
   * - R17
     - With an empty window, keys k and k+1 in the pipeline when a flush or a
       timed release passes their empty slots are written behind the head and
       never leave, and ``atb_afready`` never comes once the core halts.
     - high
     - an empty slot is never passed while an access with its key is at C2 or
       in the bank buffer, and an access that reaches C2 after its slot was
       passed is classified against the live head as late (specification,
       Head and Classification)
     - ``+test=flush_race`` in ``flush_sync`` (60 flushes, keys from three
       cycles before the request to eleven after) and ``+test=release_race``
       (``TIMEOUT`` 8, the missing key alone or in the bank buffer, 1 to 10
       cycles late, both tick phases)
   * - R18
     - Four long packets a cycle reach a staging buffer that passes two words
       a cycle on. Credit covers only the total, so after a few cycles bytes
       wait in staging that has no room for them.
     - high
     - no staging buffer. C8 writes up to six words a cycle into the 40-word
       packet buffer with byte enables (specification, Packet buffer and
       trace FIFO)
     - ``+test=long_packets`` in ``backpressure`` (240 records of 17 bytes at
       four a cycle, with ATB ready and after a stall, 16.00 bytes a cycle)
   * - R19
     - Resynchronizing to the newest key leaves the skip marks of a filtered
       lap. The traced keys of the next lap find their slots taken and drop,
       the head overruns and jumps again, and the core's trace stops for good.
     - high
     - resynchronization clears the core's slot states and checkpoints and
       moves the head to the key after the newest one seen (specification,
       Overrun and resynchronization)
     - ``+test=resync_skip_lap`` in ``directed`` and the reference model's
       window case of the same name
   * - R20
     - During an overrun a key of the next lap lands on the empty slot at the
       head, is accepted and leaves before the 255 older records held behind
       it, which then follow as if in order.
     - high
     - an overrun core drops and counts every access that reaches C2 and
       passes its empty slots as lost while records are held (specification,
       Classification and Head)
     - ``+test=overrun_wrap`` in ``overrun`` (keys run past the wrap to key
       320 of the next lap under an ATB stall) and the reference model's
       window case of the same name
   * - R21
     - The reference model sends an overflow record in the cycle after each
       drop also while the window is overrun, where the specification and the
       RTL hold it back until the overrun ends. The model's overrun case can
       then compare only the sum of the overflow counts.
     - medium
     - the model holds the overflow record while its window is overrun, and
       takes the head and the overrun flag as registers
     - the model's ``overrun across the key wrap`` case and ``+test=overrun_wrap``
       in ``overrun``, both packet by packet
   * - R22
     - The reference model sends a late or overflow record that meets a held
       record at the head on lane 0 with the window record on lane 1. The
       specification gives the special record its cycle alone and the held
       record the next one, so steady drops could not be compared record by
       record.
     - medium
     - the model follows the specification's rule
     - the model cases ``window turns after drops`` and ``late access in every
       cycle``
   * - R23
     - No run sends a drop or a late access in every cycle for hundreds of
       cycles while records are held at the head, so the rule that the special
       record and the window take turns rested on reasoning.
     - medium
     - none needed. The design takes turns as specified. The overflow record
       of the late register's drops waits until the late accesses stop, which
       is listed as a known weakness
     - ``+test=steady_drops`` in ``out_of_order`` (400 cycles, 684 packets a
       core compared with the model)
   * - R24
     - No run resynchronizes when the newest access before the jump is a
       straggler older than the head.
     - medium
     - none in revisions 1 and 2. The head moves back as specified there, and
       the core's next keys overrun once more or look late, with two or more
       extra drops. Fixed in revision 3 (R30)
     - ``+test=resync_straggler`` in ``directed`` (five situations, 98 packets
       a core compared with the model)
   * - R25
     - The message model never passes empty slots as lost while an overrun
       window holds records, and has no configuration with ``TIMEOUT = 0`` and
       a gap. With the pass removed, the head waits at the gap for good.
     - medium
     - the rule and three configurations (``overrun``, ``no_release``,
       ``no_release_flush``), each within five minutes. The model now also
       starts a resynchronization only from the first slot of a cycle, as
       the RTL does
     - ``make model``, and the new overrun property seen to fail with the pass
       removed (doc/model_checking.rst)
   * - R26
     - Three mutants change only a clock gate or a macro pin that matters only
       while its gated clock pulses (a read gate's test enable inverted, a
       macro's ``wen_in`` stuck at 1, the early pass enable of the slot state
       stuck at 1). No port shows them, so the bench could not see a gate that
       opens when it should stay closed.
     - medium
     - checks bound to the macros and the clock gate cells, from the
       specification's clock-gating rules, in their own build of the bench
       (sign-off's bench must not reach inside the design)
     - ``make gate-checks`` (``tb/dtu_gate_checks.sv``), and one planted fault
       for each mutant (doc/verification.rst, Mutants)
   * - R27
     - A window whose head waits at an empty slot with a skip or lost mark in
       the next slot clocks the slot-state groups of both slots in every cycle,
       while ``STATUS.idle`` reads 1, because the early pass enable is formed
       from the two slot states alone.
     - low
     - none. The RTL is frozen, the stream is correct and the idle power of
       the workload's idle window stays within its limit. The case is stated in
       the specification's clock-gating rules and listed as a known weakness
     - a directed run written to reach the state fails the idle check there;
       it is not kept
   * - R28
     - A traced record whose key equals that of the core's previous record
       modulo 1024 must be sent with its full key. No run sends one, and a
       mutant that sends it as a step of 0 survived.
     - low
     - none needed in the RTL
     - ``+test=filtered_lap`` in ``filter``
   * - R29
     - The bench's out-of-order wait limit was a bare number (raised from 176
       to 192 cycles when the value cache shrank), with no derivation.
     - low
     - the specification states the bound as ``TIMEOUT + PIPELINE_CYCLES +
       ceil(B / BEAT_BYTES)`` (Latency), and the bench computes it from the
       same constants
     - ``+test=out_of_order`` (bound 195 cycles, 189 measured)
   * - R30
     - A straggler in the last cycle with an access before a
       resynchronization, or in the jump cycle itself, sets the jump target,
       so the head moves back. In the model case ``resync_straggler`` the
       released RTL then drops 22 more accesses a core and sends 19 more late
       or full-key records than the corrected rule.
     - high
     - revision 3: ``last_key`` becomes the newest key seen in program order,
       replaced only by a key 1 to 511 ahead of it, and loaded by every access
       while the head is not valid. The old rule is an erratum of revisions 1
       and 2 (specification, "Revisions")
     - ``+test=resync_rule`` of revision 3, which fails on the released RTL in
       five cases and passes on revision 3
   * - E1
     - One design description serves every configuration. With the fix in
       ``rtl/`` and the new cases in the bench, revision 1's ``rtl`` check
       would compare the released netlist with the fixed RTL, and its
       ``gatesim`` would run a bench that must fail on it. The own checks read
       the same file list.
     - high
     - ``rtl/``, ``tb/``, ``model/`` and the released cases stay as released.
       Revision 3 has its own design description, ``eco/rev3/design.json``,
       over a patched copy in ``build/rev3/src``, and the own checks take the
       description as a parameter
     - sign-off of all three revisions in the release run R2
       (``runs/r2_release.rst``) and of all four in the release run R3
       (``runs/r3_release.rst``)
   * - E2
     - Fixing in place and rebuilding the base from the version history breaks
       in an exported tree or a shallow clone.
     - high
     - the RTL, bench and model changes are patches in ``eco/rev3/`` that make
       applies to a copy. No step calls git
     - the release runs R2 and R3 from a fresh clone, with no version history
       used
   * - E3
     - "The head never moves back" contradicts the aliasing case, in which a
       stream 768 to 1,023 keys on belongs 1 to 256 behind the head. Comparing
       a cycle's two keys with each other picks head-300 over head+300.
       ``last_key`` has no reset, so a gated update would keep a stale value
       after reset, restart or scan.
     - high
     - a running newest key, each key compared with it (1 to 511 ahead), and
       loaded by every access while the head is not valid. The guarantee is
       stated relative to the newest key. No new register, since the clock
       tree is frozen
     - model cases ``resync_jump_straggler``, ``resync_before_straggler``,
       ``resync_pair_straggler``, ``resync_ahead_511``, ``resync_ahead_512``
       and ``resync_alias``, and the reset, restart and enable checks, all in
       ``+test=resync_rule``
   * - E4
     - The timing rounds, SPEF and views of revision 2 reuse revision 1's
       parasitics. The patch sits on the one-cycle head advance, which would
       then be timed without its wires.
     - high
     - the patched database is extracted again after the incremental route
       and before each round. Revision 3's SPEF and views come from its own
       extraction
     - revision 3 ``slack``, ``parasitics`` and ``rebuilt``
   * - E5
     - Revision 2's ``[frozen]`` keeps ``logic``, ``placement`` and every
       layer, so any patch fails it. The grid has no freeze kind of its own,
       and the changed-instance goal leaves out removed cells.
     - medium
     - revision 3 keeps ports, pins, pin order, outline, clock tree and the
       layers M8 and M9, the grid is held by ``grid`` and ``ir``, and the goal
       counts added, removed and moved cells against 1 %
     - revision 3 ``frozen`` and ``goals``
   * - P1
     - A parent gate over a leaf-gated group sees the clock 150 to 250 ps
       early. The window's macro read enable comes from the head loop and the
       credit pool, already revision 3's worst path, so its gating check fails
       at SS; a registered parent over the C0 port registers has nothing
       earlier than ``accN_valid``, so a lone access is never loaded.
     - high
     - leaf-gated groups get no parent gate. Revision 4's two new gates take
       their enables from flip-flops only (window activity; write, restart and
       reset), and the gate placement keeps its stop on a non-leaf gate with a
       port enable
     - ``make rev4-gating-slack``: window gates +56.9 and +51.8 ps, control
       gate +214.8 ps at SS after the tree (run P2); ``+test=latency`` 13
       cycles; ``make gate-checks`` on revision 4
   * - P2
     - A unit-level gate over the register port stops the ``clk``-side
       request synchronizer, so the STATUS read after an idle window gets no
       ``reg_ack``. An activity enable on the credit pool drops its reset term,
       and a flush of an idle window must move the head with nothing held.
     - high
     - the synchronizers, the register port's start and the credit pool stay
       on the free clock. The window gate's enable holds the reset, restart,
       flush (start, count-down, key) and synchronization terms, and the
       control gate's the reset and restart
     - final STATUS reads of ``+test=workload``, ``+test=resets`` and
       ``+test=flush_sync`` on the RTL (``bench``) and on both netlists
       (``gatesim``) of revision 4's sign-off; bound hold checkers in
       ``make gate-checks``; ``make four-state``
   * - P3
     - The gate checks and the four-state bench came from ``tb/`` of the
       checkout, so a revision's patched copy could never extend them. The
       released checker binds one clock gate cell and exempts two groups.
     - medium
     - both come from the folder of the revision's bench files; revision 4's
       checker binds every clock gate cell of the kit model and checks the new
       gates, and the check fails on a cell type without a checker. Revision
       4 plants the window gate's enable stuck open as a ``[[fault]]``
     - ``make gate-checks`` on revisions 1, 3 and 4; revision 4's ``faults``
   * - P4
     - The insertion target named the clock report (earliest and latest
       arrival, derates off), while the 408.7 ps baseline is sign-off's mean
       at SS. The full-load target mixed the own check with sign-off's
       ``power_mw``, whose standard-cell figures differ by about 0.3 mW.
     - medium
     - insertion judged by sign-off's ``clocks`` mean at SS, full-load power
       by sign-off's ``power_mw`` alone (goal at most 65.0 mW); the own check
       keeps the idle ratio
     - revision 4's ``clocks`` and ``goals`` in run P2
   * - P5
     - The mutant bar is at its edge, and a parent enable that covers its
       children changes no port when stuck open, so each such draw that the
       quick proof does not set aside is a survivor.
     - medium
     - revision 4 has no parent gate. CI runs sign-off's ``mutants`` on
       revision 4's RTL, and the bound hold checkers stand in revision 4's
       own files
     - ``make ci-rev4-bench``: 26 of 30 and 20 of 20 at commit 120f2b3
       (``verification.rst``, "Mutants of revision 4")
   * - M1
     - A parked-window run listed as a bench run would bind into the design,
       which sign-off's ``design`` check refuses, and every listed run also
       goes through ``gatesim`` on flat netlists without the gate's instance.
       A run through the ports alone cannot see the case, since
       ``STATUS.idle`` does not count marks.
     - high
     - the design descriptions of revisions 5 and 6 keep revision 4's twelve
       runs. The parked run and its checkers belong to the own gate checks
       and the netlist run ``make idle-case``, and revision 5's pass enable is
       planted in revision 6 as a ``[[fault]]``
     - revision 6's ``signoff run --only lock,design,bench,gatesim`` (4
       passed, 24 gate-level runs) and its whole sign-off run in run N2,
       with the twelve runs; the parked run on the
       routed netlists, 4 of 32 slot-state gates open in revision 5 and none
       in revision 6 (``make rev6-checks``)
   * - M2
     - A spare flip-flop opened by tying its clock gate's enable high is left
       untimed by the router's timer, while sign-off times it, and a miss
       there cannot be repaired without new cells.
     - high
     - a spare clock gate that an ECO opens takes its enable from a logic net.
       Each round's slack is also read from sign-off's ``slack``
     - revision 5's spare gates take their enable from the first spare
       flip-flop through an inverter, and sign-off's ``clocks`` passes with
       the 24 spares clocked (run N1); revision 6 opens no spare gate; round
       1 at +9.2 ps beside sign-off's +15.5 ps (run N2)
   * - M3
     - Spare scan flip-flops with SE tied low capture their tied D in shift
       and break their chain, and keeping them off the chains would change
       the released ``flow/scan_stitch.tcl``, an input of revisions 1 to 4.
     - high
     - spare flip-flops and gates take SE from ``scan_en`` and sit on the
       chains. Only D, functional enables and logic inputs are tied, and the
       spare handling lives in ``rev5/flow``
     - ``make scan-shift`` on revisions 5 and 6: 13,127 flip-flops, the 24
       spares among them, in eight chains without a mismatch (runs N1 and
       N2); ``flow/`` unchanged since a9cf9f0 (``git diff a9cf9f0 -- flow``
       is empty)
   * - M4
     - A goal of ``nets_rerouted`` at the changed nets alone conflicts with
       the router, which moved 57 untouched nets in revision 3, and revision
       3's script removes fill and legalizes, which ``base_layers`` and
       ``placement`` forbid.
     - high
     - the ECO never touches fill or legalizes, ``layers`` names only what a
       trial leaves alone, and ``nets_rerouted`` is bounded by the changed
       nets and any collateral net named in the record
     - ``signoff run --only frozen,goals,slack`` on round 1: ``frozen`` 11 of
       11, 15 nets rerouted, none beside the changed ones (run N2)
   * - M5
     - Spare clock gates on the free trunk add sinks that toggle in idle,
       about 3 uW each, against a margin of 0.36 mW under the 10 % limit.
     - medium
     - spare gates hang behind their unit's root gate, and their idle cost is
       budgeted in the floorplan note
     - revision 5's idle check at 9.51 % and ``make power-breakdown``: the
       tree above the gates draws 1.158 mW against revision 4's 0.808 mW,
       with the same sinks and no spare among them (run N1)
