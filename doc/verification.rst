Binnacle-DTU verification
=========================

We verify the block with a self-checking testbench (``tb/binnacle_dtu_tb.sv``
with ``tb/dtu_tb_pkg.sv``) that drives the top-level ports and judges
everything that leaves on ATB and on the register port. The sign-off
command builds it in Verilator and runs it once for each entry of
``plusargs`` in ``design.json``. A run passes when its last line is
``BENCH PASS`` and it printed no ``BENCH FAIL`` and no error.

Every run resets both domains, programs the ranges and enables tracing before
its traffic, and a watchdog ends it after 40,000 cycles. The twelve runs take
about 4 s of simulation together against the 40 s that sign-off allows, and
about 13 s with the gate checks below, build included.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - A 400-cycle burst of in-order accesses, four a cycle, with 6-byte
       records. It prints the burst's overflow records and drain rate, which
       sign-off holds to the goals of 0 and 16 bytes a cycle, and fails on a
       window peak over 248 slots. Then 1,500 cycles of mixed traffic with
       random ``atb_ready``, and 2,000 idle cycles with no ATB beat and
       ``STATUS.idle`` set. Its activity gives the power figures.
   * - ``latency``
     - Lone accesses and trickles at spacings of 1 to 8 cycles into an empty
       window. It prints the worst latency, which sign-off holds to the goal
       of 14 cycles.
   * - ``out_of_order``
     - Reversed pairs, a missing key that arrives late, a late key every eighth
       key (no record waits longer than the timeout), ``TIMEOUT`` 4 to 7, and
       ``TIMEOUT`` 0 and 3, with which the head waits at a gap. Then the
       reference model's ``steady_drops`` case, packet by packet.
   * - ``same_parity``
     - Same-parity pairs through the bank buffer, the copy loop (exactly the
       two expected drops in every eight keys, no record waits for release),
       and one lost slot moved over every slot of both banks.
   * - ``overrun``
     - Key wrap, long ATB stalls that overrun the window and resynchronize it,
       disable and enable in mid-traffic, ``TIMEOUT`` 0 with withheld keys,
       and overrun across the key wrap.
   * - ``filter``
     - Range boundaries, each range disabled in turn, long filtered runs
       (kind 1 up to a step of 255, full key beyond) and range writes during
       traffic. Then ``filtered_lap``, in which a traced key comes 1,024 keys
       after the core's previous record with every key between filtered,
       on pipe 0 and on pipe 1, and must carry its full key (a step of 0).
   * - ``backpressure``
     - Random, single-cycle and alternate ``atb_ready`` drops, a drop and a
       synchronization request with no credit left, partial words, and long
       packets drained at 16 bytes a cycle.
   * - ``flush_sync``
     - Flushes with an idle window, with a lone access at each offset from the
       request, during traffic and with ATB stalled, synchronization requests,
       and the flush and release races.
   * - ``resets``
     - A core reset alone in mid-traffic, with a register write and a flush
       held across it, and a register-port reset alone in mid-request, each
       followed by an access or a request in the first cycle after it.
   * - ``directed``
     - Register map and unaligned addresses, value-cache corner cases (the
       evicted value in the next lane and the next cycle, pointer wrap,
       partial strobes), late register full, slot already held, too far
       ahead, resynchronization after a lap of skip marks, and the reference
       model's ``resync_straggler`` case.
   * - ``random``, seeds 1 and 2
     - Five phases of random traffic each, with random rates, burst depths,
       filtered and late shares, literal data and ``atb_ready`` patterns, and
       ``TIMEOUT`` 96 and 128.

Always-on checks
----------------

These run in every cycle of every run, the gate checks in their own build of
the same runs:

- The scoreboard holds every access sent. Each record on ATB must match an
  accepted, traced access in every field. Where a run sends keys in order, the
  records must also leave in the order sent. When the unit settles, every
  access must be accounted for by a record or by a drop, and the overflow
  records and ``DROPS0`` and ``DROPS1`` must agree with the drops.
- The decoder rebuilds every record from the packet stream with its own copy
  of each core's history. It rejects a packet that the specification's packet
  format does not allow, such as a kind 1 step below 2, a missing full key, an
  address delta longer than needed, a cache index that is not the lowest
  match, a literal already in the cache, or unstrobed bytes that are not zero.
- The ATB sink checks that a beat is held until taken, that ``atb_id`` follows
  ``ATB_ID``, that a partial beat ends at a packet boundary and that no output
  is unknown. It also checks ``atb_afready`` against the flush rules.
- The register port checks the handshake and the acknowledge times, and the
  outputs are checked quiet during each reset.
- The gate checks below.

Gate checks
~~~~~~~~~~~

The clock-gating rules of the specification ("Clocking and clock gating") are
part of the function, because the idle power limit rests on them. The checks
live in ``tb/dtu_gate_checks.sv`` and are bound to the top, to the ten macros
and to the clock gate cells. Sign-off does not let its bench reach inside the
design, so ``make gate-checks`` (``scripts/gate_checks.sh``) builds the same
bench with the checks bound, runs the twelve runs of ``design.json`` and fails
unless each ends in ``BENCH PASS``. It is one of the own checks of ``make
signoff`` for both revisions.

- Macro clock pins: after the first core reset and outside scan, ``rclk`` and
  ``wclk`` of every macro must pulse at the edge that ends a cycle in which
  ``ren_in`` or ``wen_in`` is high, and at no other edge. The enables are
  sampled at the falling edge, where nothing moves.
- Closed gates in idle: a monitor on the ports starts idle when a read of
  ``STATUS`` returns ``idle`` set. The read must begin at least 32 cycles after
  the last port activity, because ``STATUS`` does not see an access still in
  C0 to C2, and nothing may happen during it. Idle ends with any valid access,
  ``atb_ready`` low, ``atb_afvalid``, ``atb_syncreq``, a reset or a register
  write. A gate that opens in idle fails the run, except the gates of the
  register port and of the read data register within 32 cycles of a register
  access.
- A run also fails if fewer than ten macro checkers or no gate checker were
  bound, or if no macro cycle was checked, and ``make gate-checks`` fails if no
  run reached a known idle state. Every one of the twelve runs does (18,645
  idle cycles in all at 925.9 ps).

The monitor sees only the ports, so it cannot tell the one idle case in which
two slot-state gates stay open (a skip or lost mark behind an empty head slot)
from a fault. None of the twelve runs reads ``STATUS`` in that state. A
directed run written to reach it (key 100 traced, key 102 filtered, key 101
never sent), which is not kept, fails the idle check there, as expected.

Four-state bench
----------------

``tb/four_state_tb.sv`` runs in the four-state simulator (``make four-state``)
from power-up, with both resets asserted and released apart. From the end of
reset it checks, at every falling edge of the port's clock, that
``atb_valid``, ``atb_afready`` and ``reg_ack`` are known, and that
``atb_bytes``, ``atb_id`` and ``reg_rdata`` are known whenever they are valid.
Its sequence covers a burst, a synchronization request, a gap with a late
access, a flush, a core reset alone in mid-burst and a register-port reset
alone in mid-request.

Revision 3 bench
----------------

Revision 3 runs the same bench with ``eco/rev3/bench.patch`` applied to a copy
(``build/rev3/src``), against the fixed RTL and the reference model of
``eco/rev3/reference_model.patch``. Sign-off takes at most twelve runs, so the
run ``resync_rule`` stands in place of ``directed``. It first runs all that
``directed`` runs, then the model cases of the new rule from ``eco/rev3/cases``
(each core with its own keys, core 1 with its pipes swapped), then three
directed checks. Every difference is collected and given in one error at the
end of the run, with the case, the core and the count of extra drops and extra
late or full-key records. The bench cannot tell a late record from a window
record with a full key, so it counts both.

.. list-table::
   :header-rows: 1

   * - case or check
     - what it sends
   * - ``resync_straggler``
     - the released case, written again by the fixed model
   * - ``resync_jump_straggler``
     - a traced straggler, a filtered straggler, and a straggler beside key
       head+301, each in the jump cycle
   * - ``resync_before_straggler``
     - a straggler in the last cycle before the jump with nothing in the jump
       cycle, once behind the head and once ahead of the head but behind the
       newest key
   * - ``resync_pair_straggler``
     - head-300 beside head+300 on both pipe orders, head-5 beside head+300,
       and two keys ahead, the further one on either pipe
   * - ``resync_ahead_511``, ``resync_ahead_512``
     - a key exactly 511 or 512 ahead of the newest key, alone, beside a key
       511 ahead, and beside a key in the window
   * - ``resync_alias``
     - a stream that runs about 800 and then about 1,000 keys on while 250
       records drain, so that the jump target lies behind the head
   * - reset, restart and enable checks
     - traffic across a reset of ``clk``, across a disable and enable (a
       restart) and across a write that leaves ``CTRL.ENABLE`` set. After the
       event the keys go on 512 or more ahead of all seen before, then key
       next+299 is sent and the stream follows. Each core must show exactly
       one drop, a full-key first record and exactly two full-key records

On the released RTL the revision 3 bench fails ``resync_rule`` and passes the
other eleven runs. The counts are the same on both cores:

.. list-table::
   :header-rows: 1

   * - case
     - extra drops
     - extra late or full-key records
     - other
   * - ``resync_straggler``
     - 22
     - 19
     - packets differ from packet 11
   * - ``resync_jump_straggler``
     - 4
     - 0
     - packets differ from packet 11
   * - ``resync_before_straggler``
     - 2
     - -1
     - 10 records never left
   * - ``resync_pair_straggler``
     - 23
     - 12
     - packets differ from packet 13
   * - ``resync_ahead_512``
     - 12
     - 13
     - 12 records never left

``resync_ahead_511``, ``resync_alias`` and the three checks give the same
result under both rules and pass on the released RTL. On the fixed RTL all
twelve runs pass (``resync_rule`` takes 22,693 cycles). Each of these wrong
forms of the new rule, put by hand into a copy of the fixed RTL, fails
``resync_rule``: the pair compare alone, no 511 bound, a key 512 ahead also
counted, the bound at 510, the compare made also without a head, pipe 1
preferred when both keys are ahead, and a jump that leaves out the jump
cycle's accesses. The fixed reference model passes its self-test (32 checks,
the released one 24).

Revision 4
----------

Revision 4 adds two kinds of clock gate to revision 3's RTL. ``u_window_gate``
in each window clocks the window's control registers that ran on the free
clock before (head, checkpoint queue, flush and synchronization state, C4
fields). ``u_control_gate`` in ``dtu_registers`` clocks ``CTRL``, ``TIMEOUT``,
``ATB_ID`` and the range ``EN`` bits.

``make gate-checks`` and ``make four-state`` take ``dtu_gate_checks.sv`` and
``four_state_tb.sv`` from the folder of the bench files in the design
description, so that each revision runs its own copy: ``tb`` for revision 1,
``build/rev3/src/tb`` for revision 3 and ``build/rev4/src/tb`` for revision 4.
Revision 3's copies are the released files. ``CHECK_OUT`` moves the output
from ``build/checks`` to another folder.

``rev4/4_gate_checks.patch`` extends revision 4's copy of the gate checks:

- The idle check is bound to all ten clock gate cells of the kit's simulation
  model (``ICGx1_ASAP7_75t_R`` to ``ICGx8DC_ASAP7_75t_R``), not only to the
  one that the ``clock_gate`` wrapper uses. For every revision, ``make
  gate-checks`` also fails before the build when the RTL instantiates a clock
  gate cell that has no idle check bound.
- ``u_window_gate`` must stay closed in idle like every other gate, and its
  error names it. A run fails unless exactly two window gates are bound.
- ``u_control_gate`` must stay closed in idle, register reads included. It is
  also checked outside idle, where it may open only during a register write
  and the 32 cycles after it, or while ``rst_n`` is low and in the 8 cycles
  after. A run fails unless exactly one control gate is bound.

We extended no idle exemption. The specification lets only the gates of the
register port and of the read data register open in idle, during a register
read, and neither new gate lies above them. A ``DROPS0`` or ``DROPS1`` read
after an idle ``STATUS`` read therefore fails the run if it opens
``u_control_gate``. The four-state bench needed no change.

.. list-table::
   :header-rows: 1

   * - check
     - revision 1
     - revision 3
     - revision 4
   * - ``make gate-checks``, idle cycles
     - PASS, 18,645
     - PASS, 21,547
     - PASS, 21,547
   * - ``make four-state``, checked cycles
     - PASS, 2,873
     - PASS, 2,873
     - PASS, 2,873

Each of these faults, put by hand into a copy of the sources, fails ``make
gate-checks``. The first two are revision 4 faults and fail all twelve runs.
The third is made in a copy of revision 3, whose checker binds only
``ICGx1_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - fault
     - gate check that fails
   * - enable of ``u_window_gate`` stuck at 1
     - ``window clock gate opened while the unit was idle``
   * - enable of ``u_control_gate`` stuck at 1
     - ``register clock gate opened without a register write``
   * - ``clock_gate`` built on ``ICGx2_ASAP7_75t_R``
     - ``no idle check is bound to ICGx2_ASAP7_75t_R`` (before the build)

Bound hold checkers
~~~~~~~~~~~~~~~~~~~

Each register under ``u_window_gate`` and ``u_control_gate`` has its revision 3
next state as a named signal. ``rev4/bench/gate_hold_assertions.sv`` asserts on
every edge of the free clock that a register whose gate is closed would keep
its value, and ``rev4/bench/bank_reread_assertions.sv`` that a skipped bank read
leaves the macro output equal to the row that the read would return. Sign-off's
design check refuses a bench that binds into the design, so these files are
not in ``rev4/design.json``. ``make gate-checks`` compiles every file in the
``bench`` folder beside the design description into the gate-check bench,
which runs all twelve runs on the RTL. Removing ``|c4_valid`` from the window
gate's enable fails all twelve runs (``u_lane_valid_hold``).

Some enable terms are implied by others in every run (``buffer_full``,
``overrun``, ``flush_valid``, the valid checkpoints and the tick term), and two
are needed only when a late or synchronization record waits for credit in an
otherwise empty window, which no run builds (``late_full``,
``sync_pending``). Removing any of them fails no run. The formal proof below
covers both of these terms.

Formal proofs on the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We prove two properties of revision 4's ``dtu_window`` with SymbiYosys, on
the patched sources and the files in ``rev4/formal``. ``make
rev4-gate-proof`` and ``make rev4-mutant-proof`` run each proof together with
bad inputs that must end in a counterexample on a named assertion. A target
fails on any other outcome, so a failed proof, a crash, an undecided proof or
a time-out (15 minutes a task, 40 minutes a target) fails it. Both proofs are
unbounded.

Both proofs use the same models:

- The clock gating cell is modelled as a latch and an AND gate. Yosys turns
  every gated clock into a register enable, so one global clock remains. The
  script stops if a latch or a second clock is left.
- The window macros are black boxes with free outputs. Their read data reach
  only the lane records, which are not under the window gate. A free value
  covers every value that a macro can return.

Window gate
^^^^^^^^^^^

``window_gate_proof.sv`` puts one assertion on each register under
``u_window_gate``. With ``window_enable`` low, the register's ``*_next``
signal must equal its value. There are 29 registers of 180 bits, which
elaborate to 33 flip-flop cells behind the gate. The script stops unless it
finds exactly 33, and each of the 29 registers has one assertion. The
assertions must hold in every state reachable from reset. Only two input assumptions are made:

- ``scan_en`` is low in every cycle, because scan shift is not part of the
  property.
- ``rst_n`` is low in the first cycle, so the proof starts from reset.

Every other input is free in every cycle, including ``rst_n`` after the first
cycle, ``restart`` and ``allowance``. Because the inputs are not restricted to
what the neighbouring units drive, the proof also covers sequences that those
units never produce. ABC's PDR finds an inductive invariant. k-induction at depth 4
(``yosys-smtbmc`` with Yices) also proves the property, as a check that does
not depend on PDR.

We then removed one enable term at a time from a copy of the source. Each
removal fails four cycles after reset, so both terms are needed:

- Without ``late_full``, a late access fills the late register while
  ``allowance`` is 0. The rest of the window then empties and the gate closes.
  When credit arrives, ``late_full_hold`` fails, because the late record would
  stay in its register until some other activity opened the gate.
- Without ``sync_pending``, a restart and a synchronization request leave a
  synchronization record waiting with no credit. When credit arrives with the
  gate closed, ``sync_pending_hold`` fails.

The proof with every term in place shows that the enable is sufficient.

Mutant 24
^^^^^^^^^

A ``sed`` script makes the mutant from the patched source, in the build
folder. Sign-off reports this mutant on pin A of Yosys's ``$mux``, which is the
``last_key`` operand of ``(|active) ? newer_key : last_key``. The script forces
bit 3 of that operand to 1 and renames the module ``dtu_window_mutant``.
``window_mutant_miter.sv`` drives the original and the mutant with the same
inputs. Both copies start from one common state, which is arbitrary, so the
result holds from reset and from every other state. The miter makes no input
assumptions, so ``scan_en`` and ``rst_n`` are free as well.

Both copies read one shared set of free macro outputs. This is sound only
while the macros of the two copies see the same pins. The property therefore
includes the write enables, rows and records, the read enables and the read
rows. The single assertion ``mutant_unseen`` requires all of the following in
every cycle:

- Every register of the two copies is equal, except ``last_key``.
- ``last_key`` is equal whenever ``head_valid`` is set.
- The macro pins of the two copies are equal.
- Every output of the two copies is equal.

The first two items are the state invariant. Because all four items are in
one assertion, one induction proves the whole property. The result confirms
the reasoning under "Mutants of revision 4". The mutant changes ``last_key``
only while the head is not valid, and it changes no output of ``dtu_window``.
A cover (``last_key_apart``) shows that the two ``last_key`` values do differ
one cycle after the start, so the proof does exercise the mutant.

As a bad input, we forced the same bit in the branch with a valid head
(``last_key_next = newest_seen | 10'd8``). This run checks only the outputs
that no macro output reaches, so its trace holds whatever the macros return.
It fails two cycles after the start. ``last_key`` differs, resynchronization
moves the head of each copy to a different key, and ``flush_done`` differs.
Note that the start state of this trace is not shown to be reachable, because
its backlog of 510 is larger than the window. A run of the same check from
reset gave no answer within 30 minutes (the bounded search had finished depth
3), so it is not part of the target.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - property
     - engine
     - depth or induction
     - time
     - result
   * - window gate, 29 hold assertions
     - ABC ``pdr``
     - unbounded, invariant by frame 3
     - 16 s
     - proved
   * - window gate, 29 hold assertions
     - ``yosys-smtbmc`` (Yices)
     - unbounded, k-induction at depth 4
     - 14 s
     - proved
   * - window gate without ``late_full``
     - ABC ``pdr``
     - counterexample at cycle 4
     - 34 s
     - fails as intended (``late_full_hold``)
   * - window gate without ``sync_pending``
     - ABC ``pdr``
     - counterexample at cycle 4
     - 29 s
     - fails as intended (``sync_pending_hold``)
   * - mutant 24 against the original
     - ABC ``pdr``
     - unbounded, invariant of 2,467 clauses
     - 286 s
     - proved, no output changes
   * - mutant 24 separates ``last_key``
     - ``yosys-smtbmc`` (Yices), cover
     - cycle 1
     - 13 s
     - reached
   * - same bit with a valid head, outputs only
     - ABC ``bmc3``
     - counterexample at cycle 2
     - 55 s
     - fails as intended (``control_outputs``)

Times are wall clock, with at most two solver processes, and include building
the model. The machine was shared with other runs. Two other runs of the
mutant proof took 210 s and 273 s. The largest single process peaked at 1.1 GB of memory in the
mutant target and at 0.6 GB in the gate target.

These proofs leave the following unchecked:

- The window gate with ``scan_en`` high.
- The clock gating cell itself, which is proved only through its model.
- The macros, which are modelled by free outputs.
- The top level. Both windows are instances of one module, so the proof of
  ``dtu_window`` covers both of them.

Mutants of revision 4
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/binnacle_dtu_rev4.toml --only lock,design,bench,mutants``
caught 26 of 30 and 20 of 20 in control logic, at commit 120f2b3. Three
survivors are those of revisions 1 to 3: the two gate mutants that the gate
checks catch and the checkpoint bit that cannot reach an output. The fourth
is new, because the window's key registers now have a named next state and
the draw takes its mutants from that text. Bit 3 of
``(|active) ? newer_key : last_key`` stuck at 1 changes ``last_key`` only while
the head is not valid and no access arrives. The first access loads
``last_key`` from the accesses alone (``newer_key`` does not read
``last_key``), in the cycle in which the head becomes valid, and ``last_key``
is read only while the head is valid. The mutant therefore cannot reach an
output, by this reasoning. Sign-off's proof did not decide it within its time,
and ``make rev4-mutant-proof`` proves it (see "Formal proofs on the window").

Revision 6
----------

Revision 6 changes one enable of each window, the early pass enable of the
slot-state groups, so that a parked window (head at an empty slot, a skip or
lost mark in the next slot) keeps its slot-state gates closed in idle. Its
window gate stays open in that state (specification, "Revision 6 clock
gating"). Its sources are revision 4's copy with ``rev6/1_idle_gates.patch``
(the RTL) and ``rev6/2_gate_checks.patch`` (its copy of the gate checks)
applied, in ``build/rev6/src`` (``make rev6-sources``). ``rev6/design.json``
lists the twelve runs of revision 4 unchanged.

Bench and mutants
~~~~~~~~~~~~~~~~~

``make ci-rev6-bench`` runs ``signoff run`` with ``--only
lock,design,bench,mutants`` on revision 6's configuration. On a fresh clone of
commit 0040b5c (the CI run of run N2) the twelve runs passed, and the mutants
check caught 26 of 30 (86.7 %) and 20 of 20 in control logic, in 4 min 29 s.
The four survivors are those of revision 4 (see "Mutants of revision 4"): the
checkpoint bit that cannot reach an output, the window read gate's test
enable, a window macro's ``wen_in`` stuck at 1, and mutant 24. No drawn mutant
changed the expression of the new pass enable, and one in the slot groups' use
of it (``dtu_window_slots.sv`` line 85) was caught by ``resets``.

Gate checks and the parked run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the twelve runs reads ``STATUS`` while a window is parked, so the gate
checks never judge that state there. Revision 4's gate checks have no
exemption for it, and pass only because no run reaches it. Revision 6's own
gate-check target adds a directed run, ``rev6/bench/idle_case_tb.sv``, with a
bench of its own that drives only the ports. It is not in the design
description. It has a top of its own, and at the ports alone it cannot see the
case, because ``STATUS.idle`` does not count marks. The gate checks bound into
it see it. The run:

- resets both domains, programs range 0 and sets ``CTRL.ENABLE``,
- sends key 100 traced and key 102 filtered to core 0, and key 301 traced and
  key 303 filtered to core 1, so that core 0's head waits at key 101 in the odd
  bank and core 1's at key 302 in the even bank, each with a skip mark behind
  it,
- reads ``STATUS`` 64 cycles later and requires enabled, idle and both heads
  valid, and the two records on ATB,
- holds the ports idle for 1,200 cycles (four release ticks at the reset
  ``TIMEOUT``) and reads ``STATUS`` again,
- then sends keys 101 and 302, and requires their records on ATB.

The port monitor of the gate checks takes the unit as idle from the first
``STATUS`` read on, so both windows are parked in every idle cycle of the run.
``rev6/2_gate_checks.patch`` changes the gate checks as follows:

- A slot-state gate must stay closed in idle, with a message of its own
  (``slot-state clock gate opened while the unit was idle``). A run fails
  unless exactly 32 are bound.
- The parked run is started with ``+windows_parked``. There the window gates
  are counted and not judged, because revision 6 leaves them open in that
  state. A slot-state gate that opens there is named once and counted, and
  the run goes on, so that its failure lists every such gate. Any other gate
  that opens stops the run as before.
- In the twelve runs the window gate keeps revision 4's rule and must stay
  closed in idle.

``make rev6-gate-checks`` runs ``make gate-checks`` on ``rev6/design.json`` at
888.9 ps with revision 4's bound hold checkers and
``rev6/bench/slot_hold_assertions.sv``, which asserts on every edge of the free
clock that a slot-state group with its gate closed keeps its state. It then runs
the parked run (``scripts/idle_case_gates.sh``). ``make idle-case-gates
DESIGN_JSON=...`` runs the parked run alone, on the RTL of any design
description and judged by revision 6's gate checks. The target took 27 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - twelve runs
     - parked run
     - slot-state gates open in the parked run
     - window gate cycles open in the parked run
   * - revision 6
     - PASS, 21,547 idle cycles
     - PASS, 1,424 idle cycles
     - none
     - 2,848 of 2,848
   * - revisions 4 and 5 (``DESIGN_JSON=rev4/design.json`` and
       ``rev5/design.json``)
     - not run (revision 4's own check)
     - FAIL
     - 4, in every idle cycle (head and head+1 groups of both windows)
     - 2,848 of 2,848
   * - revision 6 with revision 5's pass enable planted
     - PASS
     - FAIL
     - 4, the same groups
     - 2,848 of 2,848
   * - revision 6 with ``force_here`` left out of ``pass_possible``
     - FAIL in 6 of 12 runs (``slot hold``)
     - PASS
     - none
     - 2,848 of 2,848

The parked run fails with the line ``a clock gate opened while both windows
were parked`` from the script, after the gates that opened. Revision 5's pass
enable is planted into the copy with::

   sed -i 's/(state_here != EMPTY || force_here)/(state_here != EMPTY || state_ahead != EMPTY || force_here)/' build/rev6/src/rtl/dtu_window.sv

after which ``make rev6-gate-checks`` fails with that line. The twelve runs
still pass then, which shows again that none of them judges a parked window.

Formal proofs on the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rev6-gate-proof`` runs revision 4's window gate proof
(``rev4/formal/window_gate.sby``, see "Formal proofs on the window") on
revision 6's window, with the same two bad inputs cut from revision 6's
source, and the proofs of ``rev6/formal/parked_gates.sby`` beside it. The same
models and assumptions apply: the clock gating cell as a latch and an AND gate,
the macros as free outputs, ``scan_en`` low and ``rst_n`` low in the first
cycle, every other input free.

``parked_gates_proof.sv`` holds two properties:

- ``parked_gates_closed``: in every cycle in which the window is parked and
  otherwise quiet, all 16 slot-state group enables are low. Parked and quiet
  means that the head is valid, its slot is empty, head+1 holds a skip or lost
  mark, no forced pass is due, ``busy`` is low, the window is not overrun, no
  flush is pending or counting, no checkpoint is valid and no release tick
  comes with a fresh newest key, and that no access, restart, synchronization
  request or flush start arrives. The window enable is not asserted, because
  it stays high in that state.
- ``slot_group_hold``: in every cycle, a slot-state group whose enable is low
  keeps its state. This shows that the early pass enable still covers every
  pass after its head+1 term was dropped.

A cover (``parked_reached``) shows that a parked and quiet window is reached,
so the first property is not vacuous. Each bad input is a copy of the window
source that must end in a counterexample on the named assertion.

.. list-table::
   :header-rows: 1

   * - task
     - window source
     - engine
     - result
     - time
   * - window gate, 29 hold assertions
     - revision 6
     - ABC ``pdr``
     - proved
     - 16 s
   * - window gate, 29 hold assertions
     - revision 6
     - ``yosys-smtbmc`` (Yices), k-induction at depth 4
     - proved
     - 13 s
   * - window gate without ``late_full``
     - revision 6, edited
     - ABC ``pdr``
     - fails as intended (``late_full_hold``)
     - 38 s
   * - window gate without ``sync_pending``
     - revision 6, edited
     - ABC ``pdr``
     - fails as intended (``sync_pending_hold``)
     - 28 s
   * - ``parked_gates_closed``
     - revision 6
     - ABC ``pdr``
     - proved
     - 19 s
   * - ``parked_reached``
     - revision 6
     - ``yosys-smtbmc`` (Yices), cover
     - reached at step 3
     - 19 s
   * - ``parked_gates_closed``
     - revision 4 (revision 5's pass enable)
     - ABC ``pdr``
     - fails as intended
     - 1 min 55 s
   * - ``parked_gates_closed``
     - revision 6 with the old ``pass_possible``
     - ABC ``pdr``
     - fails as intended
     - 1 min 42 s
   * - ``slot_group_hold``, 16 assertions
     - revision 6
     - ABC ``pdr``
     - proved
     - 1 min 0 s
   * - ``slot_group_hold``
     - revision 6 with ``force_here`` left out of ``pass_possible``
     - ABC ``pdr``
     - fails as intended
     - 1 min 48 s

The target took 2 min 37 s with two solver processes, on a machine shared with
other runs. Each task is limited to 10 minutes and each of the two proof files
to 20. Every counterexample came within 9 cycles of reset. Revision 4's window
and revision 6 with the old ``pass_possible`` differ only in the kept nets, so
both fail in the same way.

Parked window on a netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make idle-case LAYOUT_DIR=... CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=...``
(``scripts/idle_case.py``) runs the parked run through the ports of a flat
netlist, from X with the kit's cell models as the idle-power check does, and
the workload of the main bench beside it. It finds the 32 slot-state gates and
the two window gates by instance name and counts the toggles of their outputs
in the 1,200-cycle parked window. It fails if a slot-state gate toggles or is
unknown, and reports the window gates (``parked_window_gates_open``) without
judging them. It then takes the standard-cell power of the parked window, and
of the workload's full-load and idle windows, which give the idle-power
check's own figures for the same netlist. A netlist without a layout is judged
with ``IDLE_CASE_DEF=`` empty, and its power then has no wires and no clock
tree. On the routed revision 6 netlist (``build/rev6/eco``) this target
measures what the open window gates of a parked window cost in idle power.

The first two rows are from run N2, on the routed netlists of revisions 5 and
6 (``make rev6-checks``, whose ``idle-case-pair`` target requires the first to
fail and the second to pass). The rows after them were made on earlier
layouts, when the script still judged the window gates too. Which gates
toggled was listed, so the columns give both sets.

.. list-table::
   :header-rows: 1

   * - netlist
     - slot-state gates open
     - window gates open
     - parked
     - idle
     - full load
     - time
   * - revision 5 routed, run N2
     - 4 of 32 (head and head+1 groups of both windows)
     - 2 of 2
     - 2.709 mW, 16.57 %
     - 1.554 mW, 9.51 %
     - 16.348 mW
     - not timed
   * - revision 6 routed (``build/rev6/eco``), run N2
     - none
     - 2 of 2
     - 2.360 mW, 14.43 %
     - 1.554 mW, 9.51 %
     - 16.348 mW
     - not timed
   * - revision 4 routed (``build/rev4/layout``)
     - 4 of 32 (head and head+1 groups of both windows)
     - 2 of 2
     - 2.292 mW, 14.61 %
     - 1.206 mW, 7.68 %
     - 15.690 mW
     - 1 min 58 s
   * - revision 5 routed, an earlier layout
     - 4 of 32, the same gates
     - 2 of 2
     - 2.621 mW, 15.83 %
     - 1.455 mW, 8.79 %
     - 16.554 mW
     - 2 min 35 s
   * - revision 4 synthesized, no wires
     - 4 of 32
     - 2 of 2
     - 1.156 mW, 11.16 %
     - 0.378 mW, 3.65 %
     - 10.358 mW
     - 1 min 21 s

On the routed revision 4 netlist the two parked windows cost 1.09 mW, which
takes idle power from 7.68 % to 14.61 % of full load, over revision 4's 10 %
limit. On revision 5's they cost 1.17 mW, from 8.79 % to 15.83 %. The
synthesized netlists have ideal clocks, so their figures compare only with
each other. In revision 6 the closed slot-state gates save 0.35 mW against
revision 5, and the open window gates still cost 0.81 mW, so a parked state
idles at 14.43 % of full load, over the 10 % limit and under the 15 % of the
requirements.

ECO proof
~~~~~~~~~

Revision 6's layout is revision 5's routed netlist with the plan of
``rev6/eco/idle_fix_plan.py`` wired in. Before any wire changes, ``make
rev6-plan`` proves the patched netlist equal to revision 6's synthesis with
``rev6/eco/patch_proof.py``. Both netlists are read against Liberty, every
register output is a free input and every register input, clock gate enable
and output port a compare point, and ABC sweeps the miter with SAT. The target
fails unless all 28,224 compare points are proved equal, and unless the
unpatched netlist differs at some of them. In run N2 the patched netlist was
equal at every point (26 s) and the unpatched one differed at 32, the 16
slot-state gate enables of each window. Sign-off's ``equiv`` and ``rtl`` then
judge the routed netlist of revision 6 on their own.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- A parked window with a lost mark behind the head. The run and the proof
  reach skip marks, and the proof allows both.
- The gates with ``scan_en`` high.

Revision 7
----------

Revision 7 repairs the flush, the register acknowledge and the newest held key
(specification, "Revisions"). Its sources are revision 6's copy with
``rev7/1_repairs.patch`` (the RTL) and ``rev7/2_bench.patch`` (three tests)
applied, in ``build/rev7/src`` (``make rev7-sources``). ``rev7/design.json``
keeps the twelve runs, and the new tests run at the end of two of them.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it checks
   * - ``flush_steady_traffic``
     - ``flush_sync``
     - Core 0 sends one in-order access every N cycles on pipe 0 (N = 1 to 8,
       12 and 16) and goes on after ``atb_afvalid`` rises in cycle R, which
       is swept over every phase of the accesses. Every record of an access
       valid up to R + 1 must leave before ``atb_afready``, which must come
       by R + 19 (17 cycles after R + 2).
   * - ``stale_newest_key``
     - ``flush_sync``
     - ``TIMEOUT`` 32: key k traced, keys k + 1 to k + 800 filtered two a
       cycle, then four traced keys and, 400 cycles later, a flush that must
       complete. The same with range 0's ``EN`` cleared for the filtered
       stretch. Then with ``TIMEOUT`` 64, 600 traced keys in order at random
       gaps: none dropped, none late. Core 1 runs the same with its pipes
       swapped.
   * - ``register_early_request``
     - ``resets``
     - ``reg_clk`` at 2, 3, 5, 10, 10.8 and 21 ``clk`` periods. A write of
       0x00001234 to ``RANGE1_BASE_LO``, ``reg_req`` low for one or two
       ``reg_clk`` edges after ``reg_ack`` is seen high, and a read raised
       while ``reg_ack`` is still high, which must be acknowledged with
       0x00001234 after ``reg_ack`` has fallen.

Each test fails on revision 6's RTL and passes on revision 7's. Built with
the simulator from ``build/rev6/src/rtl`` and ``build/rev7/src/tb`` at commit
09307ac, ``flush_steady_traffic`` failed 10 times (``atb_afready`` in cycle R +
42 at N = 1, later at larger N, and only once the traffic stopped),
``stale_newest_key`` 12 times (no ``atb_afready`` within 400 cycles, two keys
dropped with the range switched off, 74 and 75 drops and about 121 late
records a core in the traced run), and ``register_early_request`` 12 times
(``reg_ack`` still high 40 ``reg_clk`` cycles after the read was raised, in
every case). On revision 7's RTL all three pass, and ``atb_afready`` comes in
cycles R + 12 to R + 17 at every rate and phase. ``flush_sync`` and
``resets`` now take 22,537 and 5,483 cycles, within the 40,000-cycle
watchdog. Sign-off's configuration of revision 7 plants each
repair undone as a ``[[fault]]`` that the bench must fail.

Gate checks, proofs and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rev7-gate-checks`` runs the twelve runs with revision 4's and 6's
checkers bound and the parked run, as for revision 6. The two new root gates
of ``dtu_atb_control`` are held closed in idle by the same checks. ``make
rev7-gate-proof`` runs revision 6's proofs and bad inputs on revision 7's
window: revision 4's window gate proof passes unchanged with the newest held
key dropped after the head, and every bad input ends in its counterexample.

In sign-off run Q2's trial the mutants check caught 26 of 30 and 20 of 20 in
control logic. The survivors are the four of revisions 4 and 6 (see
"Mutants of revision 4"). Revision 7's configuration plants the two gate
mutants among them as faults that ``make rev7-gate-checks`` catches, with
the messages of revision 1's.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The flush test sends on core 0 and pipe 0 only, so credit shared between
  the cores is not exercised during the flush.
- The ATB sink and the flush check sample on the same falling edge. Had
  ``atb_afready`` come in the cycle of the last covered beat, the order of the
  two processes would decide the check.
- In the traced form of ``stale_newest_key`` the keys come at random gaps,
  because an access at C2 in every cycle protects the head's slot and hides
  the defect. Late records are caught by their full keys.
- The register test drives ``reg_req`` at the falling edge of ``reg_clk``, so
  at whole ratios its phase against ``clk`` is fixed. 10.8 drifts.

Model checks
------------

The window protocol and the C1 to C4 pipeline are model-checked, and each
counterexample became a bench case. The models, their sizes and what they
leave out are described in "Model checking of the reorder window".

Mutants
-------

Sign-off draws 30 mutants over all modules, of which the bench must catch 26,
and 20 more in control logic, of which it must catch 14. A mutant that a proof
shows to change no output is replaced by another, and so is one that sign-off
sets aside by rule. Whether a proof finishes within its time changes the draw,
so the survivors differ a little from run to run. In the release run R1
(``runs/r1_release.rst``) both revisions' runs caught 27 of 30 and 20 of 20.
The survivors were the two gate mutants below that no proof removes and the
checkpoint bit that cannot reach an output. The ``state_ahead`` gate mutant and
two compressor gate enables were proved to change no output and redrawn, and
the ``step == 10'd0`` mutant, one of those drawn in their place, was caught by
``filter``.

A mutant that changes only a clock gate, or a macro pin that matters only while
its gated clock pulses, shows nowhere at the ports, so it survives sign-off's
mutants check. Three were drawn, and the gate checks catch each of them. Each
stands as a planted fault (``[[fault]]`` in ``signoff/binnacle_dtu.toml``) that
``make gate-checks`` must fail on, with the message given:

.. list-table::
   :header-rows: 1

   * - mutant
     - gate check that fails
   * - test enable of a window read gate inverted, which opens that read
       clock in every cycle
     - ``read clock pulsed after a cycle with ren_in low``
   * - ``wen_in`` of a window macro stuck at 1
     - ``wen_in high in a cycle without a write clock pulse``
   * - ``state_ahead != EMPTY`` stuck at 1 in the early pass enable of the
       slot state, which clocks the head's slot groups in every cycle
     - ``clock gate opened while the unit was idle``

``make gate-checks`` also fails on two gate-enable mutants of the compressor,
put by hand into copies of the RTL for every instance (``record[1]`` stuck at 1
in ``any_record``, ``~rst_n`` stuck at 1 in a cache entry enable), with ``clock
gate opened while the unit was idle``. Sign-off's proof removes both as
changing no output, and they are not kept as planted faults.

Bit 3 of ``entry_key[entry] - head_key`` stuck at 1 in
``dtu_window_checkpoints`` cannot reach an output. That difference is only
compared against 256. Since 256 is a multiple of 2^8, ``distance < 256`` holds
exactly when bits 9 and 8 are zero, and bits 7 to 0 never change the result.
The mutant forces only the output bit, not the carry into bit 4, so bits 9 and
8 are unchanged and so is ``entry_live``. Sign-off sets it aside when its
analysis finishes, and otherwise it stands as a survivor.

``step == 10'd0`` stuck at 0 in the packet kind of the compressor (a record
whose key equals its core's previous key modulo 1024 sent as a step of 0)
survived where it was drawn, because no run sent such a record. The test
``filtered_lap`` in ``filter`` now sends one on each core, alone and as the
second access of a cycle, and fails on the mutant. The same mutant in lane 1
cannot reach the ports, because the window fills a core's second lane only
with head and head+1, whose step is always 1.
