========================
Fathom-SIC design review
========================

Before design work the plan was reviewed against the requirements alone. The review
worked concrete cases through the plan and recomputed its budgets, looking at ordinary
operation (OP), limits, errors and mode changes (LM), and budgets (BU). Every finding
below has a failing case that it showed. The specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - OP-1
     - G = I, s = v = 0.1 gives B = 5 I and mu = 0.5. With a correct prior and no noise,
       r = 0 and z = 0, and the estimate (x + z)/mu returned twice the symbol.
     - high
     - The unbiased estimate is x + z/mu.
     - model tests ``test_correct_priors_return_the_symbol`` and
       ``test_correct_priors_on_rayleigh_without_noise``, every bench run against the model
   * - OP-2
     - G = I, s = 0.01, v = 0.005 gives mu = 0.333 and an SINR of 0.5, where the true SINR
       is 1/s = 100.
     - high
     - The noise variance of the unbiased estimate is v (1 - mu)/mu, and per sweep
       (v_t a + b)/mu^2.
     - model tests ``test_sinr_of_diagonal_gram``, ``test_sinr_of_review_case`` and
       ``test_unbiased_sinr_for_identity_gram``
   * - OP-3
     - One inverse served three sweeps with different residual variances. Two layers
       with G = [[1, 0.9], [0.9, 1]] and s = v = 0.01 gave an estimated SINR of 17.7 dB
       against a real 2.4 dB in sweep 1.
     - medium
     - The engine delivers a and b per layer (64 more MACs an RB), the estimator uses
       (v_t a + b)/mu^2 with the current sweep's v_t, and v is the mean of the variances
       that the sweeps cancelled with.
     - model tests ``test_mse_falls_on_correlated_pair``, ``test_mse_falls_on_rayleigh``,
       ``test_mse_does_not_rise_at_high_snr``, ``test_slot_mean_of_cancelled_variances``
   * - OP-4
     - With v taken when the previous slot finished each RB, the inverse of RB 15 was
       still being written into a macro while the broadcast read RB 0 of the new slot
       from it.
     - medium
     - v comes from every symbol of the previous slot but its last, the engine inverts
       during that last symbol, and the broadcast has priority on the port, with the
       engine in the free cycles when a late Gram pushes it over.
     - bench run ``test=gram_timing,seed=2`` (Gram of slot 2 held back four symbols)
   * - OP-5
     - Three lanes were said not to fit the soft store, with per-RB interleaving leaving
       only 8 words a lane live.
     - low, rejected
     - No change. Every sweep covers the whole symbol, so a lane holds 48 x 8 entries
       between sweeps, and three lanes need 171 words of the 128.
     - none needed, no change
   * - LM-1
     - After a core reset the lanes read buffer 0 of slot 0, the loader wrote buffer 1
       and the engine waited for a previous slot. The block deadlocked with ``mf_ready``
       low, or processed unknown data.
     - high
     - The loader's parity follows ``gram_slot_start``, every buffer has a valid bit per
       RB cleared by reset, the engine inverts the first slot after reset with V_INIT,
       and the lanes start an RB only when its inverse is valid.
     - every bench run starts from reset, ``test=core_reset,seed=3`` resets in
       mid-traffic
   * - LM-2
     - With ``mf_valid`` low at beat 100 and the packing gate closed, a core reset left
       the packing counters at beat 100. Gate-level runs from random states failed.
     - high
     - Clock gates are forced open during reset, and resets last two cycles or more.
     - ``test=core_reset,seed=3`` (reset after beat 100 of a symbol with the input
       idle), sign-off's gate-level runs from random states
   * - LM-3
     - A clean QPSK RB drove v below one LSB, so mu = 0 and every estimate of the next
       slot saturated. s = 0 made A singular, and the reciprocal square root saw 0.
     - high
     - v and s are clamped to V_MIN and S_MIN, the reciprocal square-root input is
       floored above zero, and mu is clamped to [MU_MIN, 1 - 2^-15].
     - bench run ``test=clamps``, model tests ``test_v_zero_is_clamped_to_v_min``,
       ``test_s_zero_is_clamped_to_s_min``, ``test_held_v_is_clamped_to_v_min``,
       ``test_mu_is_clamped_at_its_minimum``, ``test_singular_gram_gives_defined_output``,
       ``test_noiseless_sinr_saturates``, ``test_zero_s_and_v_are_clamped``
   * - LM-4
     - A write in the first cycle after ``ahb_hresetn`` rose was dropped by a slave still
       held by its synchronizer. ``mf_ready`` stayed 1 for a cycle after ``core_rst_n``
       fell.
     - high
     - The hclk logic takes ``ahb_hresetn`` directly. ``mf_ready``, ``gram_ready`` and
       ``out_valid`` are gated by the asynchronously asserted core reset. The
       configuration is sent again after a core reset.
     - ``test=core_reset,seed=3`` (transfers in the first cycle after release) and
       ``test=ahb_reset,seed=4`` (CTRL written in the first hclk cycle after release)
   * - LM-5
     - One bank of noise variances served two Gram buffers. The loader overwrote s of
       RB 15 with the next slot's value while the engine still needed it for mu.
     - medium
     - Two banks of s, selected by the Gram parity.
     - ``test=gram_timing,seed=2`` (Gram slots 0 and 1 back to back)
   * - BU-1
     - The macros alone are 46.5 mW, about 2 W/mm2 over the matrix block. The kit's
       measured 2.7% of static drop at 1.6 W/mm2 with one feed point a bump scales to
       about 3.5% here, over the 2.5% limit.
     - high
     - The power plan states bump pitch and pad size, feeds sign-off at points on the M9
       straps under each pad, and checks the drop at placement.
     - static drop at placement (``make place`` writes the drop summary from the bump
       plan's source points), sign-off's ir
   * - BU-2
     - Four 256x128 macros leave 25 um of channel in the 92 um matrix block. The 64x28
       scratch needs 24.6 um with its pin gap, and the channels were at 59% before the
       Gram loader.
     - medium
     - The scratch moves to the south strip under the engine, and the Gram loader out
       of the matrix block.
     - ``checks/macros.py`` (every macro's pins face a free channel of 10 um or more,
       north channel of 40 um or more), placement density picture
   * - BU-3
     - Sign-off holds port registers within 45 ps of the mean arrival (5% of 900 ps).
       Stage A at -40 ps and stage B at +40 ps meet the 80 ps skew target and fail.
     - medium
     - Port registers target 30 ps about the mean at SS and FF, SRAM clock pins move to
       the register tree, and port skew is checked at the clock-tree stage.
     - ``checks/skew.py`` at the clock-tree stage (80 ps over all sinks, 30 ps about the
       mean for port registers, at SS and FF), sign-off's clocks
   * - BU-4
     - 256 M6 pass-through pins at two tracks need 32.8 um of a 34 um band, and straps
       crossing it took about 36 positions. The ECO's 164 ``out_`` pins had 16 um of free
       M4.
     - medium
     - North channel of 40 um or more, no strap across the pin bands, macros 20 um or
       more from the east edge below the channel, and an explicit lower-east range for
       ``out_`` in the pin table.
     - ``checks/pins.py`` in CI (sides, bit order, M4 and M6 by parity, no strap in the
       band rows), ``checks/macros.py`` (20 um from the east edge)
   * - BU-5
     - The outline was sized before scan and hold buffers. Scan replacement takes the
       cells from 5,500 to about 6,200 um2 and hold buffers at the SRAM inputs add more,
       so 50% became 54% at placement.
     - low
     - Starting utilization counts the scan-replaced netlist. The plan's estimates gave
       38,500 um2 (277 x 139 um), and the first synthesis 50,805 um2 (318.9 x 159.3 um).
       The first placement reached 52.0% after repair.
     - ``checks/utilization.py`` on the floorplan (50 +- 0.5% of the scan-replaced
       netlist and macros, 2:1 core)


Second review
=============

A second reading of the plan and the requirements worked five more cases through them,
by reading alone. Each case was then run as a directed test on the design as built. The
table gives the case, what the test showed and what was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SR-1
     - The lanes are in slot 4 and slot 5's Gram is loaded when ``core_rst_n`` is pulsed
       alone while both sources keep running. Slot 5's Gram is lost with the buffers, so
       the next symbol slot start is slot 5's and the next Gram slot start slot 6's.
       Pairing by order alone equalizes slot 5 with slot 6's matrices, and every later
       slot stays one off with no error shown. On the design as it stood the run failed
       at the first output beat after the reset.
     - high
     - Both streams carry the slot number modulo 4 with their slot start
       (``mf_slot_id``, ``gram_slot_id``). After a core reset each input discards beats up
       to its first slot start, and the two numbers decide: Gram one ahead drops the
       symbol slot, one or two behind drops the Gram slot. The input holds ``mf_ready``
       while its stream is two slots ahead, so no other difference arises. Each drop sets
       ERROR bit 3. The check is made after a core reset only, because in normal running
       the Gram slot is loaded a slot early and cannot wait for its symbols.
     - bench run ``test=slot_pairing`` (Gram ahead, Gram behind after a partial Gram
       slot, numbers two apart, Gram two slots behind after a late Gram slot), model tests ``test_first_slots_after_reset_pair_by_number``,
       ``test_later_slots_pair_in_order``,
       ``test_beats_before_the_first_slot_start_are_discarded``
   * - SR-2
     - The plan cleared the Gram and inverse valid bits only by reset. Slot 0 sets all
       bits of buffer 0, and slot 2's Gram, which uses the same buffers, comes late. In
       slot 1's last symbol the engine would find buffer 0's Gram valid and invert slot
       0's matrices for slot 2, and the lanes would start on the old inverse. An early
       Gram slot 2 could also overwrite buffer 0 while slot 0's last sweep reads it.
     - high
     - None needed, the design already did this. The sequencer releases a buffer when the
       next slot starts, after the last read of the final sweep, and the release clears
       both buffers' valid bits of that parity. A Gram slot waits for the release of its
       buffer. Assertions now check that the loader starts a slot only in a released
       buffer and writes only cleared RBs, that the engine writes only cleared inverse
       RBs, and that the broadcast and the engine read only valid RBs. Without the
       release's clear, or without the wait, the run fails.
     - bench run ``test=buffer_reuse`` (slot 2's Gram held until slot 1's output begins,
       slot 3's Gram offered right after it), and the assertions in every run
   * - SR-3
     - 256-QAM and a non-default V_INIT are programmed and ``core_rst_n`` is pulsed alone,
       with the next slot's first beats offered in the first cycle after the release. If
       the configuration were only sent again some hclk cycles later and applied at the
       next slot boundary, the whole slot would run on reset values. A reset of two
       core_clk cycles (1.8 ns) can fall between two hclk edges, and a reset sampled in
       hclk would be missed.
     - medium
     - None needed, the design already did this. The core's request for the
       configuration is a level set by its reset and held until the word is taken, and a
       core with no active configuration applies the word at once. The word arrives
       within a few hclk cycles, while the first symbol needs 192 beats. A copy of the
       RTL that took its request from the core reset itself missed the short reset and
       hung.
     - bench run ``test=short_reset`` (a 1.8 ns core reset just after a rising hclk edge,
       in mid-traffic, with 256-QAM and V_INIT = 0x3000, streams restarted in the first
       cycle after it)
   * - SR-4
     - ``core_rst_n`` asserted alone during a transfer reached the gates of ``mf_ready``,
       ``gram_ready`` and ``out_valid`` directly, so a ready or valid could fall inside
       the setup window of a neighbour that keeps running and leave it half updated.
       Neither RTL simulation nor the timing of an asynchronous reset path shows this.
       The bench check failed on the design as it stood, with ``mf_ready`` and
       ``gram_ready`` falling 0.27 ns after an edge.
     - high
     - The reset synchronizer now samples the pin on two plain flops, so the core reset
       asserts and releases on core_clk edges, and the three gates take this registered
       reset alone. This replaces the asynchronously asserted gate of LM-4. The pin must
       be low for two core_clk periods plus the first flop's setup and hold window.
     - a check in every bench run that the three outputs, seen between edges and just
       before the next edge, equal their value just after the last edge, with resets
       asserted between edges in ``test=core_reset,seed=3``
   * - SR-5
     - The plan starts the engine at a slot's last symbol and leaves that symbol out of
       v, but no port marks it and no slot length is defined. A sequencer that counts 14
       symbols hangs on a slot of 12, one that waits for the next slot start lets paced
       input decide when v is taken, and a one-symbol slot leaves v a mean of nothing.
       The design counts CTRL.syms_per_slot, and the run failed on it as it stood: a
       one-symbol slot after a slot of another length was not taken as ending at its
       first symbol, because the sequencer read the old slot's length there. With the
       engine and estimator fixed, that sequencer fault alone shows only in a full slot
       of two or more symbols after a one-symbol slot. It ends that slot at its first
       symbol, so the next slot is inverted with the v from before it.
     - medium
     - The configured length serves, so no port was added. The sequencer now applies a
       new slot's configuration two cycles before it decides whether the first symbol
       is the last. After a one-symbol slot the engine takes V_INIT, and such a slot
       leaves the held v unchanged, so an inversion that runs late never sees it
       change. A short slot gives the engine its credit at the next slot start and
       leaves the held v of the last complete count. A long slot is cut at
       syms_per_slot. The specification states all three.
     - bench run ``test=slot_length`` (1 symbol, then 2 of 2, then 3 of 4 with the next
       slot offered only after the last output, then two one-symbol slots,
       V_INIT = 0x2000),
       ``test=framing_errors`` (3 symbols in a slot of 2), model tests
       ``test_slot_mean_clamps_and_single_symbol_slot``,
       ``test_v_after_short_and_single_symbol_slots``

Findings from the implementation
================================

These weaknesses came out of the layout runs, not out of a review of the plan. Each is
listed with the run that showed it and what was done.

.. list-table::
   :header-rows: 1

   * - case
     - finding
     - action
   * - IM-1
     - The clock tree is about 480 ps deep at SS on a 900 ps period (mean register latency
       480.1 ps in run cts-8, 522.2 ps in cts-7). The tree builder keeps the free registers
       and the clock gates on separate trees joined at the clock port, so a path from a free
       register to a gated one shares no clock path and pays the 5% derate on both sides
       (no reconvergence pessimism is given back on signoff-3's worst path).
     - Gates are split by region before the tree (cts-8), which cut the depth behind the
       gates from up to 395 ps to about 85 ps. A single tree with the gates as balanced
       branch points is still open (third pass record).
   * - IM-2
     - The copies of a split gate share their enable and scan enable, so those nets now
       reach every copy of the old gate's region (up to 82 copies for the engine's gate).
       Each copy is clocked about 130 ps before its registers, so the enable has that much
       less time than a register path. In final-9 the engine's enable, buffered by the
       repairs as one long net, led the setup misses at -88.4 ps (six repeaters, the last
       118.7 ps).
     - The scan enable gets repeaters by distance (cts-9). The enable of each split gate gets
       a tree by place in the tree stage (commit 1e3ed2c; study at global route: -71.7 ps
       against -100.1 ps); not yet through a whole pass.
   * - IM-3
     - ICGx1, the gate cell that the RTL wrapper names, is too weak to drive a group of
       12 registers without a tree (study variant e: 308.7 to 566.7 ps of spread).
     - The copies keep a small tree below them. Stronger gate cells would need their own
       models in the scan-shift and four-state simulations.
   * - IM-4
     - The kit's signal wire estimate reads about 33 ps of setup better than extraction on
       the same routed database (+2.0 ps against -31.3 ps on final-8), so repairs on
       placement estimates stop short.
     - Repairs on placement estimates use 40 ohm/um and 0.184 fF/um (-37.0 ps on final-8).
       The post-route repair still lost 43.6 ps to routing in eco-9, on the long enable nets,
       so the model of short nets was not the main loss. Global routing keeps the kit's
       layer values, not measured.
   * - IM-5
     - The tree stage's balancing has two weak points that the studies of the fourth pass met:
       a late leaf may be lifted onto a clock gate's output, which then drives it (one ICGx1
       copy with seven loads put its registers 60 ps behind the rest), and the spread step
       raises every leaf toward the single latest sink, so a few late registers raise nearly
       the whole tree.
     - Not changed in the committed stage, whose tree did not meet either (cts-9: 673 of
       1,550 leaves raised toward 533.6 ps). Listed for any change of the tree's structure.
   * - IM-6
     - A port buffer inserted by moving the port to a new net leaves the old net with the
       port's name, and the written netlist then joins the two (final-9: scan_out[0..4] looped
       back onto their chains' last flops, found by the scan-shift simulation, equiv, rtl,
       gatesim and structure).
     - The stage keeps the port on its net and moves the driver to an inner net (commit
       1e3ed2c).
   * - IM-7
     - The technology mapper judges the whole block against one global delay, which an
       unbuffered comparator output with 805 loads sets at 2,664.5 ps in ABC's model, so it
       recovers area on every 900 ps register path: the soft average's 26-bit accumulator
       comes out as a ripple of sixteen MAJx2 cells and an OR chain (placement's worst path
       before repair, -145.9 ps in place-12), and the engine's s_clamped paths carry a MAJx2
       ripple too.
     - A delay target for ``&nf`` is ignored (it lies under ABC's best global delay). One ABC
       run per source file breaks the cell ceiling (104,671 cells); per-unit runs for four
       units with an area-only script on the rest read worse on the calibrated wire model
       (study synth-s5, fifth pass record). Not changed; it needs per-unit mapping within the
       utilization band and a whole pass.
   * - IM-8
     - The tree stage balances the tree on the placement estimate, with the clock wires at
       M5's values. On the routed final-12 the registers' clock arrivals at SS differ from
       that estimate by -36 to +66 ps (standard deviation 21.7 ps), by region: the soft
       estimator's units average 464 to 473 ps, and the pass-through's west stage, the Gram
       loader, the register file and the sequencer 521 to 529 ps, where the tree stage had
       every unit at 474 to 491 ps. The spread over all
       core_clk sinks grew from 71.0 ps at the tree stage to 114.0 ps at SS (79.6 ps at FF),
       and 1,181 port registers lie more than 30 ps from the mean (the ECO script's reading
       of final-12). The worst setup path of final-12 starts at
       ``u_gram_load.head_valid``, at the late end of the routed tree. The global routes'
       parasitics predict the extracted arrivals to a standard deviation of 9.0 ps.
     - A stage after the global route balances the leaves once on the global routes (commit
       1f6238e, flow/clock_balance.tcl). In a study on groute-12's input it took the spread
       at SS from 97.6 to 62.5 ps over registers and the global-route stage from -60.4 ps,
       TNS -3,649.4 ps to -47.0 ps, TNS -2,257.2 ps. A second round made the spread worse
       (103.9 ps), because a lifted leaf loads its parent's net. Not yet through detailed
       routing and sign-off.
   * - IM-9
     - The post-route stage repairs slew before its hold repair, so the hold cells that it
       adds are never checked for slew: sign-off of final-12 (signoff-7) found 25 pins over the
       0.32 ns slew limit at SS, up to 0.58 ns, and one hold cell over its capacitance limit.
     - The slew and capacitance repair runs again after the hold repair (commit 1f6238e).
       Not yet through the flow.
   * - IM-10
     - Each SRAM clock pin has a tree buffer of its own, balanced on the placement estimate
       (16 ps after the registers' mean at SS in the sixth pass). On the global routes the 17
       pins arrived 37 ps after the mean (up to 561.5 ps against 498.6 ps), and the leaf
       balancing of the 5_0 stage takes register leaves only, so the spread over all core_clk
       sinks was 81.9 ps at SS against 62.5 ps over registers (groute-15).
     - The first post-route round moves an SRAM clock buffer more than 25 ps after the
       registers' mean one level up (commit 313f045): 14 of 17 on droute-13. A buffer that such
       a move leaves without loads is removed with its net (commit 79fdbf8), since the router
       stops on it (DRT-0222, first start of eco-13). A moved buffer loads the net it joins:
       moved a second level (eco-14a), nine of them put the registers under their new nets up
       to 90 ps after the mean at FF and hold missed by 21.5 ps, so the second round does not
       move them (commit 2296f4c). The spread over all sinks on the final database is
       measured by the routed skew check. Balancing the SRAM pins at the tree stage or in the
       5_0 stage, on global routes, is not done.
   * - IM-11
     - The post-route repair times the nets of every cell it changes on the placement
       estimate, while the rest keep their extraction, so a swap on a long routed net reads
       faster than it is. In eco-13 the repair counted the worst path
       (``u_gram_load.head_valid`` to ``head_data[127]``, -83.6 ps) as repaired, and after
       routing again its data path was 6 ps longer and the path read -92.6 ps, worse than the
       stage's input. The loss that earlier rounds recorded as routing taking back 22 to 44 ps
       has this cause too.
     - Not fixed. A repair that keeps the extraction of a resized cell's nets, or times them on
       their own routes, is needed; a second round on the first round's extraction (stage
       5_4_eco) repairs from real figures again, with the same weakness.
   * - IM-12
     - The useful-skew step of the post-route stage leaves port registers on their leaf, to
       keep them within 30 ps of the mean; the worst launching register of droute-13,
       ``u_gram_load.head_valid``, is a port register 43.1 ps after the mean, so the step kept
       it at the late end, where it was outside the window already.
     - The second post-route round moves port registers more than 30 ps after the mean too
       (commit f7705b4): in eco-14 ``head_valid`` moved (47.7 ps after the mean, 52.6 ps of
       output hold), its launch clock went from 565.9 ps to 527.2 ps at SS, and the round took
       the worst path, still from ``head_valid``, from -92.6 ps to -44.4 ps.
   * - IM-13
     - A clock trim that inserts cells in front of tree cells changes the pins of their parent
       nets, and the post-route rounds give every changed net a new global route. On the
       routed eco-15, registers that the trim did not delay moved by -14.7 ps on average
       (standard deviation 13.4 ps) against the trim's prediction, and delayed subtrees by
       +20 to +33 ps; the trim's cells were 6 to 8 ps slower routed than the table it picked
       from (measured with the placement estimate on the changed nets, whose parent-net pins
       the extraction no longer matched). The spread came out at 126.8 ps at SS, where the
       trim predicted 58.3 ps.
     - The third post-route round (commit 0dde0be) swaps routed trim cells to narrower kinds
       or removes them, with delays measured on the routed trim cells, and keeps swapped cells
       in place so that their nets keep their routes; still early subtrees take new chains,
       which are exposed to the same effect. Trimming by resizing the tree's own buffers,
       which changes no net, is not done. Both trim passes were reverted after signoff-9
       (seventh pass record); the flow is that of commit 2296f4c.
   * - IM-14
     - The post-route rounds' slew repair left the far loads of two long nets over the 0.32 ns
       limit at SS (0.352 ns with an LVT driver on net16953, 42 um of wire), though their
       extraction, the same as sign-off's, reads them over the repair's 20% margin. The cause
       was not traced; the rounds time the nets that they change on the placement estimate.
     - Stage 5_4_slew (commit b535ba4) buffers every net's loads above 0.300 ns at SS halfway
       from the driver on the extraction and routes the block again along its old global
       routes (slew-1: 4 pins to 0). signoff-13 passes electrical.
   * - IM-15
     - The router can leave a patch that touches a supply via at the core's edge with no marker
       of its own: pt_out_data[8]'s M4 patch met the M4 of the VSS via stack at the east edge
       along one edge, and sign-off's GDS trace read a short (signoff-12 on final-17). drc's
       windows did not cover the place.
     - Stage 5_6_patch (commit 1de1649) finds router patches on supply shapes and moves such a
       net's track change out of the core; the router's checker must show no marker around the
       change. signoff-13 passes lvs and routing.
   * - IM-16
     - With all three corners in one session, the port budgets' reference register
       (``at_mean_arrival``) is the one nearest the mean at the worst corner, which can lie
       26.7 ps before the FF mean; the final stage's own reading of final-18 then shows hold
       -1.8 ps on input paths, while sign-off, one corner a session, passes hold.
     - Not changed: the flow's reading is pessimistic on input hold only. The final stage's
       hold figure is recorded with that caveat (tenth pass record).
   * - IM-17
     - The clock trim by flavour can only make sinks earlier. It brings late port registers
       into the 45 ps window but widens the spread of the whole tree (104.9 ps to 122.2 ps at
       SS on slew-1), so the specification's 80 ps of skew moves further away.
     - Not fixed (pending row own:skew_routed). The early end of the tree needs work at the
       tree stage.
   * - IM-18
     - The flow's rebuild from an empty build folder does not repeat final-18: its second
       post-route round came out as the sixth pass's (eco-20, -44.4 ps), where final-18 came
       from the ninth pass's (eco-18, -57.4 ps), whose first round ran beside two trial
       sessions. final-19 then met setup (+3.5 ps at sign-off) but a router patch on net23591
       ends 18 nm above a VDD via stack's M4 pad, 1 nm into its projection, and the kit's deck
       marks M4.S.1 there (signoff-14). The router's own checker marks it on a fresh check, and
       the patch stage only takes patches that touch a supply shape.
     - Fixed in the patch stage. Cutting the patch back left other router markers (two
       trials, eleventh pass record), so the stage now finds every patch within the layer's
       spacing of a supply shape across the track, puts an obstruction over the shape widened
       by that spacing along the track, and routes the net again alone. On trim-6 that moved
       net23591 to another track with 0 router markers (patch-4), and the sign-off of final-20
       (signoff-15) passed routing and found no M4.S.1 there.
   * - IM-19
     - On final-19 only three registers lie more than 80 ps after the earliest core_clk sink at
       SS (``u_broadcast.store_address[3]``, ``[5]`` and ``mac_row[0]``, 523.4 to 525.2 ps,
       against 440.1 ps), so the routed spread misses the specification's 80 ps by 5.1 ps. The
       clock trim chooses its swaps for the port registers' window and for setup, not for the
       spread over all sinks.
     - The trim takes the spread over all sinks as a third step (commit 07041a9). On the
       layout of final-19 it gave 75.9 ps at SS and 70.6 ps at FF with setup and hold
       unchanged (trim-skew-1). On final-21 the tree spreads 117.3 ps at SS, where the earliest
       sinks share their ancestors with most late ones, and the step moved little (pending row
       own:skew_routed).
   * - IM-20
     - final-21, the first layout of the RTL with the core reset and restart mends, misses
       setup by 41.5 ps after the trim. The estimator's sweep sum (16 bits added into 26 in
       one cycle) was mapped as a ripple of majority gates, about 700 ps, and its launch
       register is clocked about 75 ps after its capture register. The core reset reaches the
       ``!rst_n`` term of clock-gate enables whose gates are clocked about 140 ps before the
       synchronizer (-19.5 ps after the trim). Earlier passes met setup on the same two kinds
       of path by a few picoseconds, so they decide closure from one placement to the next.
     - Fixed in RTL (commit d54341d). The sweep sum goes through ``sic_adder``, which
       synthesis maps as a level of its own, and the gate enables take the reset from a third
       synchronizer flop that samples the same first stage as the second, so both hold the
       same value on every edge. In the thirteenth pass neither kind of path is among the
       worst at any stage (the engine's ``rb`` and ``parity`` paths are; records in the
       thirteenth pass).
   * - IM-21
     - The port budgets are set against a register near the registers' mean clock arrival,
       which a session chooses when it reads the SDC. The clock trim moves the tree inside
       that session, so its readings of port paths keep the old reference. On trim-8 the
       mean moved 16.1 ps earlier at SS, and the trim read setup -6.1 ps on ``gram_valid``
       paths and hold +5.7 ps, where a new session on the same database reads +5.2 ps and
       -0.6 ps. On final-21 the hold miss (-11.2 ps) came to light only at the final stage.
     - Stage 5_5_hold (commit ce85b40) reads the trimmed database in a new session and
       repairs hold there, routing the changed nets again. The trim's own guards still
       work on the old reference within its session; they are not changed.
   * - IM-22
     - The reset copy of commit d54341d samples the synchronizer's first stage beside the
       second stage, so the first stage feeds two flops. A first stage that fans out can
       resolve differently in its two loads, and sign-off's crossings check fails it
       (signoff-17 on final-22).
     - Fixed in the RTL (commit 53bc668): the core reset and the copy are two registers that
       both sample the second stage, so they stay equal and the first stage feeds only the
       second. The core enters reset one edge later, at the third low edge; the
       specification, the interface document and the bench follow, and the bench passes
       (bench-r1). The layout of the fourteenth pass carries it.
   * - IM-23
     - The setup stage by flavour (``flow/setup_swap.tcl``) found each cell of a path by the
       timer's instance name. The database keeps brackets escaped
       (``u_input.head_data\[36\]$_DFFE_PP_``) and the timer's names do not, so every cell
       with a bracket in its name, all flops among them, was skipped by the swaps and by the
       stage's hold undo alike. On final-23 the four worst paths had no other cell left to
       change.
     - Fixed (commit 0e221c5): the stage takes each cell from its pin's database instance,
       and flops at either end of a path under the margin may change to SLVT, with the same
       hold undo. setup-3: -8.3 ps to +0.6 ps, 49 cells. The clock trim
       (``flow/vt_trim.tcl``) looks cells up by name in its hold undo as well; it was not
       changed in this pass, and its swaps are of tree cells, whose names hold no brackets.
   * - IM-24
     - The content stamps of all route stages are written when a make starts. A stage script
       edited while that make runs is used by the stage if the stage has not started, but its
       stamp keeps the old content, so the next make of any target that depends on the stage
       runs it again. In the fourteenth pass ``make skew`` in the own checks ran the tree
       stages a second time (same figures) and would have run every later stage.
     - Not fixed in the flow. The records of the fourteenth pass say how the build folder
       was set right. A stage script is not to be edited while a make that runs it is alive.
   * - IM-25
     - The ECO tightens the stream inputs to 450 ps, and its repair kept the base's buffer
       trees behind ``mf_valid`` and ``gram_valid``: the ``gram_valid`` pin lies 125 um from
       its input buffer, and its 265 skid enables hung on two buffers of 45 and 57 loads. On
       final-24 the ECO reached -60.5 ps at SS after repair and -61.8 ps at global route
       (eco-final-24).
     - Fixed in the ECO script (commit bea303d): the input buffers move to their pins, a long
       pin wire gets a repeater halfway, and the six enable trees are built again with the
       earliest-required loads on a buffer of their own (ECO document, Valid enable trees).
       eco-fanout-11: -5.7 ps after repair. The base's own flow keeps its trees, since the
       base budgets of 360 ps are met.
   * - IM-26
     - The SDC's port budgets count from a reference register that ``at_mean_arrival`` picks
       when the SDC is read. The ECO's timing stage read the SDC before the SPEF, so the
       reference came from a tree without wires: on eco-final-25 it read -28.2 ps on
       ``gram_valid`` and +9.7 ps on ``out_valid``, where sign-off read +1.6 ps and -19.2 ps.
       The ECO session and its trim read the SDC before any parasitics as well, and so do the
       base stages that read it with the database (``load_design``). The ECO's repair thus
       saw the inputs about 30 ps worse and the outputs about 30 ps better than sign-off, and
       left ``out_valid`` at -19.2 ps.
     - The ECO's timing stage, its session and its trim read the SDC after the parasitics
       (fifteenth pass). Read so, eco-final-25 gives -19.9 ps on ``out_valid``, +1.3 ps on the
       inputs and -8.0 ps of hold at FF, within 1 ps of sign-off. The changed trim took
       eco-final-25's routes from -19.9 ps to -6.0 ps (study trim-1), and the changed ECO
       session reads -59.3 ps on final-24 before its edits and +9.6 ps at SS after its repair
       (study eco-fanout-14), against -90.6 ps and -5.7 ps before. Neither has been routed in a
       make. The base's stages are not changed.
