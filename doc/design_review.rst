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
