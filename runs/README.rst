..
   ============================================================================
   README.rst: table of implementation runs
   ============================================================================

######
Runs
######

Each run that decided something has a record beside this table. Timing is
setup at the slow corner (1.08 V, 125 C) with 5% OCV and 210 ps uncertainty,
hold at the fast corner, both with the sign-off constraints and parasitics
estimated from placement unless the record says otherwise. Area is the
synthesized standard-cell area.

The runs are given in the following table.

=====  ================================  ==========  ==========  ===========  ========  ========  =====  ============  ==============================
Run    RTL                               Stage       WNS (ns)    TNS (ns)     Hold      Overflow  DRC    Area (um2)    Record
=====  ================================  ==========  ==========  ===========  ========  ========  =====  ============  ==============================
r01    9bfe84f                           synthesis   n/a         n/a          n/a       n/a       n/a    642,781       ``r01_first_synthesis.rst``
r02    between bd66015 and c30e1e8       placement   -1.01       -9.73        -0.22     0         n/a    642,781       ``r02_global_placement.rst``
r03    9bfe84f                           clock tree  -0.071      -0.111       +0.060    n/a       n/a    649,475       ``r03_clock_tree_and_routing.rst``
r03    9bfe84f                           route       n/a         n/a          n/a       0         0      649,475       ``r03_clock_tree_and_routing.rst``
r04    9bfe84f                           sign-off    -0.627      -2.938       -0.066    0         0      649,475       ``r04_first_signoff_physical.rst``
r05    209ca5a                           sign-off    -0.686      -7.655       -0.147    0         0      n/a           ``r05_current_rtl_route.rst``
r06    209ca5a                           complete    -0.686      -7.655       -0.147    0         0      n/a           ``r06_complete_signoff.rst``
r07    7244764                           complete    -0.887      -2.757       -0.041    0         0      n/a           ``r07_clean_build_signoff.rst``
r08    7244764                           ECO         -0.541      -1.753       met       0         n/a    n/a           ``r08_eco_signoff.rst``
r09    7244764                           clock tree  -0.196      -0.316       +0.093    n/a       n/a    n/a           ``r09_correlation_and_trials.rst``
r09    7244764 (r07's route)             ECO trial   -0.149      -0.255       +0.016    0         n/a    n/a           ``r09_correlation_and_trials.rst``
r10    3fcf6f2                           clock tree  -0.284      -24.98       +0.065    n/a       n/a    n/a           ``r10_clean_build_signoff.rst``
r10    3fcf6f2                           sign-off    +0.123      0            +0.013    0         0      n/a           ``r10_clean_build_signoff.rst``
r11    bb13b84                           clock tree  -0.292      -0.292       +0.100    n/a       n/a    n/a           ``r11_clean_build.rst``
r11    bb13b84                           ECO         -0.487      n/a          +0.031    0         0      n/a           ``r11_clean_build.rst``
r12    bb13b84 (r11's route)             ECO         -0.030      -0.030       +0.035    0         0      n/a           ``r12_eco_signoff.rst``
r12    bb13b84 (r11's route)             sign-off    -0.002      n/a          -0.022    0         n/a    n/a           ``r12_eco_signoff.rst``
r13    bb13b84                           ECO         -0.030      -0.030       +0.035    0         0      n/a           ``r13_clean_build_final_stage.rst``
r13    bb13b84 (final stage by hand)     sign-off    -0.006      n/a          +0.008    0         0      n/a           ``r13_clean_build_final_stage.rst``
r16    bb13b84                           clock tree  -0.292      n/a          +0.099    n/a       n/a    n/a           ``r16_r17_signoff.rst``
r16    bb13b84                           ECO         +0.058      n/a          +0.091    0         0      n/a           ``r16_r17_signoff.rst``
r16    bb13b84                           sign-off    -0.071      n/a          met       0         n/a    n/a           ``r16_r17_signoff.rst``
r17    bb13b84 (r16's build)             sign-off    +0.058      0            +0.010    0         0      n/a           ``r16_r17_signoff.rst``
r18    bb13b84 (r17's build)             release     +0.058      0            +0.010    0         0      n/a           ``r18_release.rst``
r19    bb13b84 (one piece, empty build)  sign-off    +0.058      0            +0.010    0         0      n/a           ``r19_one_piece_signoff.rst``
r20    bb13b84 (r19's sign-off)          power       n/a         n/a          n/a       n/a       n/a    n/a           ``r20_clock_power.rst``
r21    bb13b84 (r19's placement)         clock tree  n/a         n/a          n/a       n/a       n/a    n/a           ``r21_clock_tree_trials.rst``
r22    bb13b84                           clock tree  +0.100      0            +0.097    n/a       n/a    n/a           ``r22_tree_trial_build.rst``
r22    bb13b84                           GRT         +0.085      n/a          +0.100    0         n/a    n/a           ``r22_tree_trial_build.rst``
r22    bb13b84                           ECO input   -0.279      n/a          +0.016    0         n/a    n/a           ``r22_tree_trial_build.rst``
r23    bb13b84                           clock tree  +0.010      0            +0.100    n/a       n/a    n/a           ``r23_release_1_1.rst``
r23    bb13b84 (one piece, empty build)  sign-off    +0.068      0            +0.097    0         0      n/a           ``r23_release_1_1.rst``
r24    bb13b84 (r23's build)             release     +0.068      0            +0.097    0         0      n/a           ``r24_release_check.rst``
r25    bb13b84 + window (r23's route)    ECO round   -4.328      n/a          n/a       0         n/a    n/a           ``r25_r28_window_eco.rst``
r27    bb13b84 + window gate cell        sign-off    -1.254      -27.58       +0.094    0         0      n/a           ``r25_r28_window_eco.rst``
r28    as r27, fix stage on its ECO      sign-off    -0.373      -0.377       +0.075    0         n/a    n/a           ``r25_r28_window_eco.rst``
r29    afed64b (one piece, empty build)  sign-off    +0.068      0            +0.097    0         0      n/a           ``r29_release_1_2.rst``
r29    afed64b, window ECO               sign-off    -1.254      -27.58       +0.094    0         0      n/a           ``r29_release_1_2.rst``
r30    6e5f357 flow on r31's base        ECO round   n/a         n/a          n/a       0         n/a    n/a           ``r30_r31_window_closure.rst``
r31    6e5f357 (base, empty build)       sign-off    +0.068      0            +0.097    0         0      n/a           ``r30_r31_window_closure.rst``
r31    3368b0d, window ECO               sign-off    +0.135      0            +0.100    0         0      n/a           ``r30_r31_window_closure.rst``
r32    1e15581, window ECO               sign-off    +0.049      0            +0.101    0         0      n/a           ``r30_r31_window_closure.rst``
r33    f52f88b (clear arcs timed)        sign-off    -2.511      -364         +0.097    0         n/a    n/a           ``r33_r34_reset_clear_arcs.rst``
r34    e7395ee                           ECO round   -0.657      -15.9        +0.097    n/a       n/a    n/a           ``r33_r34_reset_clear_arcs.rst``
r35    e7395ee, ECO without removal      ECO round   -0.657      -15.9        +0.097    n/a       n/a    n/a           ``r33_r34_reset_clear_arcs.rst``
r36    7454d26                           clock tree  +0.101      0            +0.099    n/a       n/a    n/a           ``r36_reset_clear_on_clock.rst``
r36    7454d26 (empty build)             sign-off    +0.155      0            +0.082    0         0      n/a           ``r36_reset_clear_on_clock.rst``
=====  ================================  ==========  ==========  ===========  ========  ========  =====  ============  ==============================

RTL freeze
==========

RTL freeze is declared at commit 7244764, the comparator change that run r06
called for. Runs r07 to r09 are made on that RTL. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. Three
have followed: the settings queue of commit 3fcf6f2 (the failing bench run
``short``), on which run r10 is made; its registered pop in 8560d06 (run
r10's tree-stage timing); and its assertions in bb13b84 (review finding
R19). The last two are the RTL of runs r11 to r23. Commit 7454d26 adds the
column window's RTL, until then an ECO patch, and clears on the clock every
register whose value reaches the other domain or a port (run r33's report,
review finding R10); run r36 is made on it.

Record of figures
=================

``runs/signoff.csv`` is written by ``signoff run --record`` (``make signoff
SIGNOFF_ARGS=--record``). The committed file holds the 21 figures of run
r23, the layout of release 1.1, against which later runs are compared. It
held run r17's figures, which run r19 wrote again unchanged, until then.
After the base's sign-off, ``make signoff`` compares the ``ewc`` rows of
the file with the committed ones, row for row (``make compare-record``),
and fails on any difference.
