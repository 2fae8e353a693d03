=========================
Fathom-SIC verification
=========================

The design is checked against a bit-exact reference model in Python. The model composes the
units' own arithmetic (engine, lane, estimator) with the slot, symbol and sweep schedule of the
specification, and produces every output beat from the input streams and the configuration in
force per slot. The top-level bench was written from the specification and the interface
document, apart from the RTL. It drives both clocks at their periods, reads
the model's vectors from ``tests/cases/`` (written by ``model/cases.py``) and compares every
output beat.

Model tests
===========

``make model-test`` runs the model's tests (99 in all). The system tests show the output's mean
squared error falling over the three sweeps on the test channels (diagonal, the correlated pair
of the design review inside eight layers, and Rayleigh channels from 16 antennas), the SINR of a
diagonal Gram matrix against its analytic value, the symbol returned by correct priors without
noise, and saturated but defined results at every clamp. At 10 dB the first slot's error of
16-, 64- and 256-QAM rises over the sweeps by 0.2 to 0.3 dB, because the two-point posterior is
far below those constellations' working SNR. The test therefore uses each modulation's working
SNR (10, 16, 22 and 28 dB).

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload``
     - sustained workload over three slots of two symbols, input always offered, all four
       modulations, ``FIGURE symbol_cycles``
   * - ``+test=stalls +seed=1``
     - random gaps on both input streams and ``out_ready`` low 40% of the time
   * - ``+test=gram_timing +seed=2``
     - a late Gram slot (OP-4) and back-to-back Gram slots (LM-5)
   * - ``+test=core_reset +seed=3``
     - ``core_rst_n`` alone in mid-traffic and with the input idle at beat 100, the first slot
       after each reset, an access on every port in the first cycle after it (LM-1, LM-2, LM-4)
   * - ``+test=ahb_reset +seed=4``
     - ``ahb_hresetn`` alone twice in mid-traffic, with a write and a read in the first hclk
       cycle after the release
   * - ``+test=clamps``
     - every clamp of LM-3: v and s at 0, rank-one and zero Gram matrices, mu at its minimum,
       saturated Gram codes
   * - ``+test=config_change``
     - configuration changed at two slot boundaries, ``syms_per_slot`` of 0, low variance codes
   * - ``+test=framing_errors``
     - ERROR bits 0 to 2 and write-1-to-clear, a slot longer than ``syms_per_slot``
   * - ``+test=slot_pairing``
     - core resets while both sources keep running: the Gram stream a slot ahead, a slot
       behind after a partial Gram slot, and numbered two apart, each with its drops and
       ERROR bit 3 (SR-1)
   * - ``+test=short_reset``
     - a core reset of two core_clk cycles between two hclk edges, with 256-QAM and a
       non-default V_INIT, and the next slot offered in the first cycle after it (SR-3)
   * - ``+test=buffer_reuse``
     - a Gram slot that comes after the engine was given its slot, and the next Gram slot
       offered while its buffer is still read (SR-2)
   * - ``+test=slot_length``
     - a full slot of two symbols after a one-symbol slot, then a slot of 3 symbols where 4
       are configured, with the next slot held back until its output is complete, and two
       one-symbol slots (SR-5)

Every run also checks the register reset values, the port states during and after each reset,
that ``mf_ready``, ``gram_ready`` and ``out_valid`` change only at core_clk edges (SR-4), the
pass-through delay and that an output beat never changes while ``out_ready`` is 0. Assertions in
the RTL check in every run that the Gram and inverse buffers are written only while their valid
bits are clear and read only while they are set (SR-2). All twelve runs pass.
``FIGURE symbol_cycles`` is 18,437 against the specification's 39,627. The twelve runs took
51 s of simulation together in sign-off with six cores on a loaded machine, more than the 40 s
that keeps the gate-level and mutant runs short. The longest are ``test=slot_length`` (6.2 s,
eight symbols in five slots) and ``test=slot_pairing`` (5.9 s).

Coverage and mutants
====================

In the sign-off run of the fifth pass (its RTL checks, run signoff-6a), coverage is 99.0% of
lines (3,388 of 3,422) and 97.8% of branches (1,852 of 1,894). Most of what is not reached are
the estimator's reciprocals for averages over 4 to 31 symbols, since no run counts more than
three symbols of a slot. Sign-off's mutants: 27 of 30 over all modules and 15 of 20 in control
logic are caught (90% against 85%, 75% against 70%; both pass). The survivors of that run:

.. list-table::
   :header-rows: 1

   * - mutant
     - status
   * - chip enable of ``u_store.u_inv0`` stuck at 1
     - no port shows it: the macro also reads when nobody asked, and every reader takes data
       only in the cycle after its own granted read
   * - lane 3 clock-gate enable forced open (``!rst_n`` stuck at 1)
     - no port shows it: every register behind the gate has its own load condition or is
       written before it is read
   * - ``a_base`` loaded in more states (engine, ``state[S_X]`` stuck at 1)
     - no port shows it: it is reloaded with the value it already holds wherever it is used
   * - ``config_word[1]`` stuck at 1 in the test ``config_word[5:1] == 0`` (registers)
     - the same kind as the earlier survivor on a slot length of 0, which the sequencer, the
       estimator and the engine each take as 1; not analysed further in this pass
   * - ``busy_next`` of the estimator's variance held busy by one of its terms
     - open: not analysed; a better test is owed
   * - lane 2's ``local_y_load`` stuck at 1
     - open: not analysed; a better test is owed
   * - the engine's ``start`` stuck at 1 as the condition of the ``v_clamped`` load
     - open: not analysed; a better test is owed
   * - the soft average's ``started_last`` stuck at 1
     - open: not analysed; a better test is owed

The draw differs from that of the earlier figures (27 of 30 and 17 of 20, with six survivors,
three of which recur above); the counted lines differ too (3,348 then, 3,422 now), and the
cause of the new draw was not traced. The four open survivors are listed as weaknesses; no
test was written for them in this pass.

Other runs
==========

``make xcheck`` runs a short four-state simulation in Icarus (one Gram slot, one symbol, register
traffic and each reset alone), in which no control output is ever X or Z after reset and no read
returns X. It transfers no output beat, since the first one comes about 36,000 cycles after
reset, and Icarus does not show an X that an ``if`` on an unknown condition hides.

The flow's own checks (``make checks``) were each seen to fail once on a bad input: the
utilization check on a floorplan built at 38%, the pin check on a copy with one pass-through
bit moved 1 um and ``mf_valid`` put south, the macro check on a copy with a lane bank moved off
the edge and turned, the layer check on a flow copy that routes to M9, the Vt check on a copy
with every other cell in SLVT, the scan check on the unstitched database, and the skew check on
the first clock tree and on an empty arrival file. The four-state run failed on a copy of the
RTL with one reset removed from the output unit.

Each unit also has a bench of its own under ``tb/unit/``, run against the unit's model while it
was written.

Scan-shift simulation
=====================

``make scan-sim`` writes a netlist from a flow database, traces each chain from its
``scan_in`` through buffers, inverters and SI to QN or Q, and shifts a 256-bit packet (128 bits
of 0011, then 128 random bits, then zeros) through all eight chains in Icarus, in the shift mode
of the interface document, with cell models from the kit's Liberty and the project's own
clock-gate and macro models. A chain passes when every bit arrives after the chain's length,
inverted as its QN outputs say, with no X once the chain is full; the check also requires all
scan flops of the netlist in complete chains. It checks connections, polarity, clocking and
scan enables, not timing, since the simulation has no delays.

On the placed database of the frozen RTL's predecessor (the flow of commit 2462ced): 14,811
scan flops in eight complete chains, six of 2,078 and one of 2,076 on core_clk and one of 267
on hclk, all PASS, in about three minutes; on its tree database, with 4,318 hold cells in the
scan paths, PASS as well; on the first full pass's final database (run final-2, 818,482
instances with fillers), all eight chains PASS, in six minutes. ``make scan-sim-bad`` plants a swapped pair of SI connections, a scan
enable tied low and a falling-edge flop in a copy, and passes only if each is reported and the
verdict is SCAN SHIFT FAIL. CI runs the check on the stitched database it builds.

Gate-level simulation
=====================

Sign-off's gatesim runs every bench run on the synthesized and the final netlists from three
random starts and from all ones. On the synthesized netlist of the first full pass (RTL of
b527480, eight runs of that bench) all 32 runs printed BENCH PASS, in 457 s on two cores
(``signoff run --only gatesim``; the final netlist did not exist yet, so the check as a whole
failed there). In the first full pass's sign-off run, gatesim passed on both the synthesized and
the final netlist (16 of 16 items).

On the frozen RTL's netlists the whole sign-off run (signoff-2) failed every run from random
and all-ones starts: the bench offered beats from the first clock edge, while the stream ready
outputs are unknown until the power-up reset has passed the second synchronizer flop, and a
beat taken then is lost with the reset, as the interface document states. The streams now start
after the second core_clk edge (commit 942fec2). With that bench, ``signoff run --only gatesim``
on the synthesized netlist and the final netlist of run final-5 passed 24 of 24 items in 453 s.
