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

``make model-test`` runs the model's tests (101 in all). The system tests show the output's mean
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
       after each reset, an access on every port in the first cycle after it (LM-1, LM-2, LM-4),
       and a reset in a slot of three symbols while Gram slot 2 waits at the pins for its
       buffer, after which both sources go on where they stood and symbol slot 1 is dropped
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
       behind after a partial Gram slot, numbered two apart (the Gram slot and then the symbol
       slot are dropped), and two slots behind after the symbol stream stopped at a late Gram
       slot, each with its drops and ERROR bit 3 (SR-1)
   * - ``+test=short_reset``
     - a core reset of two core_clk cycles between two hclk edges, with 256-QAM and a
       non-default V_INIT, and the next slot offered in the first cycle after it (SR-3)
   * - ``+test=buffer_reuse``
     - a Gram slot that comes after the engine was given its slot, and the next Gram slot
       offered while its buffer is still read (SR-2), then after a core reset a Gram slot sent
       again from its start 6 cycles after its RB 0, while the engine inverts that RB (RB 0
       keeps the inverse of the first words and is cancelled with the new ones, ERROR bit 1)
   * - ``+test=slot_length``
     - a full slot of two symbols after a one-symbol slot, then a slot of 3 symbols where 4
       are configured, with the next slot held back until its output is complete, and two
       one-symbol slots (SR-5)

Every run also checks the register reset values, the port states during and after each reset,
that ``mf_ready``, ``gram_ready`` and ``out_valid`` change only at core_clk edges (SR-4), the
pass-through delay of data and valid at every edge, core resets included, and that an output
beat never changes while ``out_ready`` is 0. Two checks count the slot starts taken at the pins
in each segment, less the slots that the pairing drops. A new Gram slot must not be taken
before the symbol slot whose start frees its buffer has taken its whole first symbol, and
``mf_ready`` must be 0 while the symbol stream is two slot starts ahead of the Gram stream.
Assertions in the RTL check in every run that the Gram and inverse buffers are written only
while their valid bits are clear and read only while they are set (SR-2). All twelve runs pass.
``FIGURE symbol_cycles`` is 18,437 against the specification's 39,627. The twelve runs took
33.4 s of simulation together in run sources-1 (lock, design, bench, coverage and mutants on
six cores, beside the layout flow), within the 40 s that keeps the gate-level and mutant runs
short. The longest are ``test=slot_pairing`` (5.2 s, six segments) and ``test=slot_length``
(4.5 s, eight symbols in five slots).

Coverage and mutants
====================

In run sources-1, on the RTL with the core reset and restart mends, coverage is 99.0% of
lines (3,419 of 3,453) and 97.8% of branches (1,880 of 1,922). Most of what is not reached are
the estimator's reciprocals for averages over 4 to 31 symbols, since no run counts more than
three symbols of a slot. Sign-off's mutants: 27 of 30 over all modules and 15 of 20 in control
logic are caught (90% against 85%, 75% against 70%; both pass). The survivors are the eight
that the sign-off runs of the fifth and sixth passes (signoff-6a, signoff-8) left, numbered
here as in the list of mutants. In an earlier run of the same draw on the new bench, mutant 18
(the pairing unit's ``paired`` flag toggling) survived, because every slot start of the late
Gram case fell on a counted cycle. Holding the late Gram slot until the output of the slot
before it begins moved them, and sources-1 catches it.

.. list-table::
   :header-rows: 1

   * - number
     - mutant
     - status
   * - 19
     - chip enable of ``u_store.u_inv0`` stuck at 1
     - no port shows it: writes keep their own enable, and each reader takes the macro's data
       only in the cycle after its own read
   * - 20
     - ``busy_next`` of the estimator's variance stage held at 1
     - no port shows it: the estimator's clock runs in every cycle, and no output of
       ``sic_soft`` changes
   * - 21
     - ``config_word[1]`` stuck at 1 in the test ``config_word[5:1] == 0`` (registers)
     - no port shows it: a ``syms_per_slot`` of 0 reaches the core as 0, which the sequencer,
       the estimator and the engine each take as 1
   * - 95
     - lane 3 clock-gate enable forced open (``!rst_n`` stuck at 1)
     - no port shows it: the extra edges reload zeros into the lane's valid registers and move
       only data registers that are read under them
   * - 96
     - ``a_base`` loaded in more states (engine, ``state[S_X]`` stuck at 1)
     - no port shows it: its inputs do not change between ``S_X`` and its last read
   * - 97
     - lane 2's ``local_y_load`` stuck at 1
     - no port shows it: the buffer's read data does not change between a word's load and its
       two uses
   * - 104
     - the engine's ``start`` stuck at 1 as the condition of the ``v_clamped`` load
     - no port shows it: ``v_clamped`` is read only after ``V_START``, and both designs load the
       same value at the start edge
   * - 107
     - the soft average's ``started_last`` stuck at 1
     - no port shows it: the extra copy of the held v comes only in a slot longer than
       ``syms_per_slot`` and writes the values already held

The draw differs from that of the earlier figures (27 of 30 and 17 of 20, with six survivors,
three of which recur above); the counted lines differ too (3,348 then, 3,422 now), and the
cause of the new draw was not traced.

The reasons, from the RTL:

* 19: ``we`` of the macro is ``e_access[2] & e_we``, which already implies its chip enable, so
  no write is added, only reads in idle cycles. The broadcast loads ``b_rdata`` into ``word``
  or the terms registers only when ``data_matrix`` or ``data_terms`` marks the cycle after its
  own read, and the engine uses ``store_rdata`` only in the read stage after a granted read.
  At those reads the macro sees the same address in both designs.
* 20: ``busy_next`` of the variance stage feeds only the estimator's ``busy`` register, which
  feeds only the unit clock gate. The mutant adds edges in cycles where ``busy`` is 0 and no
  ``res_valid``, ``terms_valid`` or ``sweep_start`` arrives. Because ``busy`` is the OR of the
  next values of every valid and state register of the unit, all of these are 0 or hold their
  value at such an edge, and every gate inside the unit (captures, terms banks, gains,
  estimates, SINR, head, ring, hold) has its enable at 0. The extra edges move only pipeline
  data, which is read together with a valid that is 0, and the average's ``idle`` and
  ``decide_*`` registers, which are read only at a sweep change-over and are loaded again
  after the sweep start that precedes it.
* 21: the mutant drops the replacement of a slot length of 0 by 1 in the word sent to
  core_clk. CTRL reads back the AHB copy, not that word. The sequencer's ``last_index`` is 0
  for both 0 and 1, the average's ``slot_length`` is 1 for both, and the engine's
  ``use_v_init`` tests ``<= 1``.
* 95: ``lane_enable`` rises as the sequencer leaves ``IDLE``, before the first token, and the
  drain count keeps it high for 14 cycles after the symbol's release, longer than the path
  from a token to ``res_z``. The lane's valid registers (``local_store_read``, ``local_y_load``,
  ``local_x_write``, ``local_mac_*``, and ``product_valid``, ``complex_valid``, ``sum_last`` in
  the MAC) are therefore 0 when the gate closes, and the broadcast drives 0 while it is closed.
  ``y_word``, ``x_mean``, ``residual``, ``init_hold``, ``res_z`` and ``res_xbar`` load only
  under those valids, the accumulator adds zero without ``product_valid``, and the soft store
  is read only with ``local_store_read``.
* 96: ``a_base`` is read only in the read stage of ``OP_LAYER_A`` operations, which state
  ``S_A`` issues. Its inputs ``sigma_exponent`` and ``e_b`` are written in ``V_SIGMA`` and
  ``B_EXPONENT``, which every RB passes before ``S_X``, and the engine returns to ``IDLE`` only
  when quiet. Wherever ``a_base`` is read, it holds the value that ``S_X`` gave.
* 97: lane 2 loads ``y_word`` at every clocked edge instead of at ``local_y_load``. Its
  ``rd_data`` changes only at a read, which comes at every second cancel row, or at a write to
  a released bank that ``read_bank_q`` still selects, and the next symbol's first read
  deselects that bank before any use. The MAC takes the word for rows 2m and 2m+1 into
  ``init_hold`` three and eleven cycles after its load, before the next read's data arrives.
* 104: the mutant loads ``v_clamped`` in every ``IDLE`` cycle. The engine's clock gate passes
  ``IDLE`` edges only at start and done, ``IDLE`` is left only at a start edge, where both
  designs load the same value, and ``v_clamped`` is read only from ``V_START`` on.
* 107: the mutant drops the test for the slot's last symbol from ``hold_copy``, which still
  needs a sweep 1 change-over, ``means_ready`` and a symbol other than the slot's first.
  ``means_ready`` is set by the conversion in the third sweep of the second-last symbol and
  cleared at the next slot's first symbol, so an extra copy can come only at a symbol past the
  last, in a slot longer than ``syms_per_slot``. Symbols from the last on are not counted, and
  the conversion leaves the ring at RB 0, so the copy writes what the last symbol's copy
  wrote.

Each mutant was also applied by hand to a scratch copy of the RTL, outside the repository, and
the twelve runs were repeated with a scratch copy of the bench that prints every output port
whenever it changes: the core_clk outputs at each edge (``out_data`` also while ``out_valid``
is 0; ``pt_out_data`` is left out, since every run compares it already) and the AHB outputs at
each hclk edge. Every run passed, and no printed line differed from the unmutated RTL's. Counts
of internal events, summed over the twelve runs, show that seven of the eight mutants were
active in them:

.. list-table::
   :header-rows: 1

   * - number
     - event counted
     - unmutated RTL
     - mutant
   * - 19
     - cycles with the chip enable of ``u_inv0`` high
     - 275,828
     - 1,490,378
   * - 20
     - edges of the estimator's unit clock
     - 819,296
     - 1,465,996
   * - 21
     - cycles with ``cfg_syms_per_slot`` at 0 (``test=config_change``)
     - 0
     - 20,763
   * - 95
     - edges of lane 3's clock
     - 1,453,645
     - 1,490,378
   * - 96
     - changes of ``a_base``
     - 191
     - 259
   * - 97
     - changes of lane 2's ``y_word``
     - 35,634
     - 36,697
   * - 104
     - changes of ``v_clamped``
     - 208
     - 208, same checksum over all cycles
   * - 107
     - cycles with ``hold_enable`` high (the long slot of ``test=framing_errors``)
     - 19
     - 20, same checksum of ``hold`` over all cycles

Mutant 104 left ``v_clamped`` unchanged in these runs, as expected from the engine's clock gate.
On the unmutated RTL, probes in the same scratch bench also checked three premises above in
every cycle of the twelve runs. Lane 2's buffer data at each MAC start of a cancel row equals
the data at the word's load, 3 to 11 cycles earlier. Whenever lane 3's gate is closed, its valid
registers and the broadcast's valid outputs to it are 0. Whenever the estimator's unit gate is
closed, its valid and state registers (issue, dimension and variance pipelines, store write,
estimates, terms engine, and the average's pending, conversion and gate enables) are 0. None of
the three failed. These runs support the reasons above but do not prove them, and the mutants
check's own proof step left all eight undecided. No test was added for them, since none of the
eight changes a port, and the bench is unchanged. The mutants check was not run again after this
analysis, so the figures above remain those of signoff-6a and signoff-8.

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
