Runs
====

One row for each layout run that decided something. Slack is at the slow
corner, 5% OCV and the SDC's uncertainty, with ideal clocks, on the worst
``clk_fast`` clock of the level (``clk_fast_gated`` at the top). Hold, DRC
and routing figures wait for the first clock tree and route. Overflow is the
trial global route that placement reports, in gcell edges. Area is the die.

=============================== ============ ======= ========== ====== ========== ====== ==================
run                             stage        WNS ps  TNS ps     hold   overflow   DRC    die um
=============================== ============ ======= ========== ====== ========== ====== ==================
first placement, partition      placement    +87.3   0          --     0          --     63.72 x 82.08
first placement, top            placement    -361.5  -298,238   --     12,270     --     340.42 x 136.08
top floorplan, partition        placement    +74.0   0          --     0          --     79.92 x 77.22
top floorplan, top              placement    -55.6   -871.0     --     5,917      --     369.36 x 140.94
repeater, top                   placement    -559.8  -16,955.8  --     --         --     369.36 x 140.94
reset copies, top               placement    -234.7  -11,448.9  --     --         --     369.36 x 140.94
repeater in region, top         placement    -77.9   -3,012.7   --     11.4% [1]  --     369.36 x 140.94
read-pointer buffer (not kept)  placement    -151.4  -4,837.7   --     11.5% [1]  --     369.36 x 140.94
full pass, partition            sign-off     +162.2  0          +10.6  0          0      79.92 x 77.22
full pass, top, strip 10 um     clock tree   -778.1  -328,372   +2.3   16% [1]    --     369.36 x 140.94
full pass, top, strip 17.7 um   global route -100.5  -15,476    -9.4   13% [1]    17,539 369.36 x 149.04
full pass, top, final           sign-off     -41.6   --         -7.9   9% [1]     1,050  369.36 x 152.82
closure A, top (stopped)        detail route -52.2   -329.8     -20.8  7.5% [1]   121    369.36 x 152.82
closure C, top                  final [3]    +59.0   0          -15.1  6.9% [1]   268    369.36 x 152.82
closure E, top, density 0.70    final [3]    +44.6   0          -12.6  6.7% [1]   160    369.36 x 152.82
closure F, top (stopped)        placement    -104.5  -295.1     --     0.6% [1]   --     369.36 x 152.82
closure G, top                  sign-off     +28.6   0          +8.1   4.3% [1]   0 [2]  369.36 x 152.82
closure H, top, placement       final [3]    +46.4   0          -7.1   4.4% [1]   0      369.36 x 152.82
repair (trial)
second pass I, partition        sign-off     +76.7   0          +9.7   0          0      79.92 x 77.22
second pass I, top              final        +37.6   0          +10.6  4.4% [1]   77 [4] 369.36 x 152.82
second pass J, top              final        +16.9   0          +8.9   4.9% [1]   0      369.36 x 152.82
second pass K, partition        sign-off     +76.8   0          +10.5  0          0      79.92 x 77.22
second pass K, top              final        +34.0   0          +9.6   5.0% [1]   0      369.36 x 153.36
closure L, partition            sign-off     +76.8   0          +10.5  0          0      79.92 x 77.22
closure L, top                  final        +12.5   0          +12.9  --         0      369.36 x 153.36
closure L, top                  sign-off     +24.8   0          +12.2  --         0      369.36 x 153.36
release 1.1 M, partition        sign-off     +86.8   0          +9.9   0          0      79.92 x 77.22
release 1.1 M, top              final        +6.5    0          +10.8  4.6% [1]   0      369.36 x 153.36
release 1.1 N, top              final        +37.8   0          +12.3  2.7% [1]   0      369.36 x 153.36
release 1.1 O, top              final        +36.7   0          +12.3  2.7% [1]   0      369.36 x 153.36
release 1.1 O, top              sign-off     +42.8   0          +12.2  2.7% [1]   0      369.36 x 153.36
release 1.2 P, top (ECO)        sign-off     +42.9   0          +12.2  -- [5]     0      369.36 x 153.36
respin Q, top                   final        +29.8   0          +12.0  22 edges   0      369.36 x 153.36
respin R1, partition [6]        final        +104.7  0          +12.1  0          0      79.92 x 65.34
respin R1, top                  final        +6.2    0          +13.0  83 edges   0      369.36 x 143.64
respin R2, partition            sign-off     +42.3   0          +10.4  0          0      79.92 x 68.04
respin R2, top                  final        +31.9   0          +14.7  92 edges   0      369.36 x 145.80
release 1.3 R, partition        sign-off     +28.1   0          +14.7  0          0      79.92 x 68.04
release 1.3 R, top              final        +34.5   0          +13.8  62 edges   0      369.36 x 145.80
release 1.3 R, top              sign-off     +43.5   0          +13.3  -- [7]     0      369.36 x 145.80
release 1.4 S, partition        sign-off     +30.1   0          +13.9  0          0      79.92 x 68.58
release 1.4 S, top              final        +33.6   0          +14.5  40 edges   0      369.36 x 146.88
release 1.4 S, top              sign-off     +40.5   0          +12.0  -- [7]     0      369.36 x 146.88
release 1.5 T, partition        sign-off     +25.1   0          +14.9  0          0      79.92 x 66.96
release 1.5 T, top at 31% [8]   sign-off     +39.5   0          +6.8   51 edges   0      369.36 x 145.80
release 1.5 T, top at 28% [8]   final        +26.7   0          +14.6  49 edges   0      369.36 x 144.18
release 1.5 T, top              final        +13.6   0          +14.7  59 edges   0      369.36 x 144.18
release 1.5 T, top              sign-off     +25.8   0          +14.2  -- [7]     0      369.36 x 144.18
=============================== ============ ======= ========== ====== ========== ====== ==================

[1] share of the die above capacity in the trial route (placement) or the
global route (later stages); the gcell edge count was not recorded for these
runs.

[2] router markers; sign-off's DRC found 374 M4 spacings, all between the
SRAMs' own LEF pins.

[3] Until run I the final stage timed without the extracted wires, which it
wrote but did not read back.

[4] after routing; the ECO stage left none.

[5] a metal-only ECO on release 1.1's routed top (run O's layout): its 168
patched nets were routed again by an incremental global route on the
routed database, which reports no overflow of its own.

[6] release 1.3's gated RTL at the partition's old area allowance of 3%;
its routed cells filled 66.6% of the core. R2 has the 7% allowance, R the
15 ps hold margin as well (``release_1.3.rst``).

[7] the final row's first global route.

[8] the top's outline allowed 31% and then 28% growth of its cells from
synthesis; the first filled 52.9% of its free area against 56 +- 3, and
the second put the clock generator's registers at 352.7 ps against the
350 ps target (``release_1.5.rst``).

From the full pass on, slack is at every corner (the worst of SS and FF for
hold) with propagated clocks, from sign-off where the stage says so, and
DRC counts the router's markers. The top's trial at 17.7 um was stopped
after five detailed-route iterations.

Records: ``first_placement.rst``, ``top_floorplan.rst``, ``top_repeater.rst``,
``first_full_pass.rst``, ``coverage.rst``, ``top_closure.rst``,
``second_full_pass.rst``, ``closure.rst``, ``release_1.0.rst``,
``release_1.1.rst``, ``eco_1.2.rst``, ``power_1.3.rst``, ``release_1.3.rst``, ``release_1.4.rst``, ``release_1.5.rst``. The partition of release 1.1 is the
same in runs M to Q. The closure
runs A to G use the full pass's netlists and routed partition. Run A was
stopped after detailed routing, so its slack is the global route's. Run F
was stopped in the repair on global routes, so its slack is the
placement's. Run H placed at +65.4 ps and is not signed off.
