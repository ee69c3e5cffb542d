Runs
====

One row a run. Slack is at the slow corner with 5% OCV and 260 ps of setup
uncertainty; "place" means after global and detailed placement, before the clock
tree. Figures come from the run's own reports.

=================== ========= ====== ========= ========== ========= ======== ===== ================ ==========================
run                 level     stage  WNS (ns)  TNS (ns)   hold (ns) overflow DRC   area (um2)       record
=================== ========= ====== ========= ========== ========= ======== ===== ================ ==========================
synth-htaps         dpc_lane  synth  n/a       n/a        n/a       n/a      n/a   571,610 (cells)  synth-htaps.rst
place-1             dpc_lane  place  -0.201    -2.833     -0.269    0        n/a   1,245,091        place-1.rst
place-1             dpc_top   place  +1.104    0          -0.261    0        n/a   7,551,766        place-1.rst
mutants-1           dpc_top   bench  n/a       n/a        n/a       n/a      n/a   n/a              mutants-1.rst
landing-1           dpc_lane  place  -0.201    -2.833     -0.269    0        n/a   1,245,091        landing-1.rst
landing-1           dpc_top   place  +1.104    0          -0.261    0        n/a   7,551,766        landing-1.rst
lane-route-1        dpc_lane  cts    -0.285    -3.65      +0.045    n/a      n/a   1,354,547        lane-route-1.rst
lane-route-1        dpc_lane  final  -0.892    -36.4      -0.180    0        0     1,360,641        lane-route-1.rst
top-route-1         dpc_top   cts    +0.080    0          +0.010    n/a      n/a   7,602,303        top-route-1.rst
top-route-1         dpc_top   final  -0.267    -3.226     -0.070    n/a      0     7,610,406        top-route-1.rst
rebuild-1           dpc_lane  cts    -0.602    -12.58     -0.002    n/a      n/a   1,351,936        rebuild-1.rst
rebuild-1           dpc_lane  final  -1.227    -66.48     -0.194    0        0     1,359,221        rebuild-1.rst
rebuild-1           dpc_top   cts    +0.133    0          +0.032    n/a      n/a   7,603,308        rebuild-1.rst
rebuild-1           dpc_top   final  +0.220    0          -0.096    0        0     7,606,369        rebuild-1.rst
mutants-2           dpc_lane  bench  n/a       n/a        n/a       n/a      n/a   n/a              mutants-2.rst
release-1           dpc_lane  place  +0.058    0          -0.257    0        n/a   1,250,939        release-1.rst
release-1           dpc_lane  cts    +0.068    0          +0.030    n/a      n/a   1,353,081        release-1.rst
release-1           dpc_lane  final  -0.124    -0.209     +0.011    0        0     1,359,128        release-1.rst
release-1           dpc_top   place  +0.881    0          -1.196    240      n/a   7,639,556        release-1.rst
release-1           dpc_top   cts    +0.397    0          +0.035    n/a      n/a   7,690,223        release-1.rst
release-1           dpc_top   final  +0.320    0          +0.004    0        0     7,700,018        release-1.rst
release-2           dpc_lane  final  -0.028    -0.028     +0.043    0        0     1,364,158        release-2.rst
release-2           dpc_top   final  +0.019    0          +0.036    0        0     7,704,143        release-2.rst
closure-1           dpc_lane  touch  +0.033    n/a        +0.043    n/a      0     n/a              closure-1.rst
release-3           dpc_lane  place  +0.715    0          -0.200    0        n/a   1,257,747        release-3.rst
release-3           dpc_lane  cts    +0.039    0          +0.046    n/a      n/a   1,348,372        release-3.rst
release-3           dpc_lane  final  -0.028    -0.094     +0.041    0        0     1,357,199        release-3.rst
release-3           dpc_top   cts    +0.355    0          +0.048    n/a      n/a   7,727,192        release-3.rst
closure-2           dpc_lane  touch  +0.111    n/a        +0.039    n/a      n/a   n/a              closure-2.rst
mutants-3           dpc_lane  bench  n/a       n/a        n/a       n/a      n/a   n/a              mutants-3.rst
release-4           dpc_lane  place  +0.300    0          -0.261    0        n/a   1,252,015        release-4.rst
release-4           dpc_lane  cts    -0.007    -0.007     +0.048    n/a      n/a   1,347,794        release-4.rst
release-4           dpc_lane  final  +0.041    0          +0.023    0        0     1,352,067        release-4.rst
release-4           dpc_top   place  +0.876    0          -1.256    0        n/a   7,639,585        release-4.rst
release-4           dpc_top   cts    +0.319    0          +0.049    n/a      n/a   7,690,544        release-4.rst
release-4           dpc_top   final  +0.096    0          +0.023    0        0     7,704,000        release-4.rst
hold-1              dpc_top   final  +0.093    0          +0.052    n/a      n/a   7,704,291        release-4.rst
margin-1            dpc_lane  touch  +0.175    n/a        +0.066    n/a      n/a   n/a              closure-3.rst
margin-1            dpc_top   touch  +0.152    n/a        +0.053    n/a      n/a   n/a              closure-3.rst
release-5           dpc_lane  final  +0.041    0          +0.023    0        0     1,352,067        release-5.rst
release-5           dpc_top   final  +0.096    0          +0.023    0        0     7,704,000        release-5.rst
margin-2            dpc_lane  final  +0.175    0          +0.066    n/a      n/a   1,354,844        closure-3.rst
margin-2            dpc_top   final  +0.082    0          +0.035    n/a      n/a   7,703,757        closure-3.rst
margin-3            dpc_lane  touch  +0.325    0          +0.065    n/a      n/a   n/a              closure-4.rst
margin-3            dpc_top   touch  +0.193    0          +0.057    n/a      n/a   n/a              closure-4.rst
candidate-1         dpc_lane  cts    -0.007    -0.007     +0.048    n/a      n/a   1,347,794        candidate-1.rst
candidate-1         dpc_lane  final  +0.258    0          +0.064    0        0     1,354,899        candidate-1.rst
candidate-1         dpc_top   cts    +0.106    0          +0.044    n/a      n/a   7,691,872        candidate-1.rst
candidate-1         dpc_top   final  +0.210    0          +0.070    0        0     7,705,385        candidate-1.rst
corr-1              dpc_lane  cts    +0.058    0          +0.046    n/a      n/a   1,347,218        closure-4.rst
corr-1              dpc_lane  route  +0.083    0          -0.028    n/a      0     1,348,895        closure-4.rst
corr-1              dpc_lane  touch  +0.223    0          +0.058    n/a      n/a   n/a              closure-4.rst
pin-buffer-1        dpc_top   final  +0.139    0          +0.066    n/a      0     7,706,266        closure-4.rst
v1.1                dpc_lane  final  +0.258    0          +0.064    0        0     1,354,899        v1.1.rst
v1.1                dpc_top   cts    +0.251    0          +0.048    n/a      n/a   7,693,032        v1.1.rst
v1.1                dpc_top   final  +0.139    0          +0.066    0        0     7,706,266        v1.1.rst
v1.2-base-1         dpc_lane  place  +0.320    0          -0.218    74       n/a   1,261,374        spares-1.rst
v1.2-base-1         dpc_lane  cts    +0.010    0          +0.043    n/a      n/a   1,354,465        spares-1.rst
v1.2-base-1         dpc_lane  route  -0.265    -0.265     -0.048    0        0     1,357,978        spares-1.rst
v1.2-base-1         dpc_lane  final  +0.218    0          +0.069    0        0     1,364,483        spares-1.rst
eco-dev-1           dpc_top   place  +0.510    0          -1.224    160      n/a   7,655,261        spares-1.rst
eco-dev-1           dpc_top   final  +0.206    0          +0.070    0        0     7,718,831        spares-1.rst
eco-dev-1           dpc_top   eco    +0.105    0          -1.207    n/a      0     n/a              spares-1.rst
v1.2-base           dpc_lane  place  +0.388    0          -0.211    64       n/a   1,262,245        v1.2-base.rst
v1.2-base           dpc_lane  cts    +0.065    0          +0.035    n/a      n/a   1,357,120        v1.2-base.rst
v1.2-base           dpc_lane  route  -0.944    -2.957     -0.069    0        0     1,361,071        v1.2-base.rst
v1.2-base           dpc_lane  final  +0.214    0          +0.067    0        0     1,365,950        v1.2-base.rst
v1.2-base           dpc_top   place  +0.546    0          -1.328    160      n/a   7,655,338        v1.2-base.rst
v1.2-base           dpc_top   cts    +0.261    0          +0.044    n/a      n/a   7,704,652        v1.2-base.rst
v1.2-base           dpc_top   route  +0.093    0          -0.067    0        0     7,715,734        v1.2-base.rst
v1.2-base           dpc_top   final  +0.126    0          +0.061    0        0     7,722,224        v1.2-base.rst
eco-1               dpc_top   eco    -0.098    -0.098     +0.060    n/a      0     7,722,224        eco-1.rst
mends-1             both      bench  n/a       n/a        n/a       n/a      n/a   n/a              mends-1.rst
v1.2                dpc_lane  place  +0.828    0          -0.196    0        n/a   1,247,573        v1.2.rst
v1.2                dpc_lane  cts    +0.082    0          +0.048    n/a      n/a   1,342,534        v1.2.rst
v1.2                dpc_lane  route  +0.039    0          -0.076    0        0     1,349,886        v1.2.rst
v1.2                dpc_lane  final  +0.206    0          +0.069    0        0     1,355,200        v1.2.rst
v1.2                dpc_top   place  +0.746    0          -1.287    160      n/a   7,657,357        v1.2.rst
v1.2                dpc_top   cts    +0.246    0          +0.043    n/a      n/a   7,710,706        v1.2.rst
v1.2                dpc_top   route  +0.181    0          -0.082    0        0     7,722,817        v1.2.rst
v1.2                dpc_top   final  +0.177    0          +0.070    0        0     7,732,132        v1.2.rst
mends-2             dpc_top   bench  n/a       n/a        n/a       n/a      n/a   n/a              mends-2.rst
v1.3                dpc_lane  place  +0.828    0          -0.196    0        n/a   1,247,573        v1.3.rst
v1.3                dpc_lane  cts    +0.082    0          +0.048    n/a      n/a   1,342,534        v1.3.rst
v1.3                dpc_lane  route  +0.010    0          -0.087    0        0     1,347,547        v1.3.rst
v1.3                dpc_lane  final  +0.228    0          +0.062    0        0     1,354,688        v1.3.rst
v1.3                dpc_top   place  +0.284    0          -1.219    160      n/a   7,657,769        v1.3.rst
v1.3                dpc_top   cts    +0.059    0          +0.045    n/a      n/a   7,711,164        v1.3.rst
v1.3                dpc_top   route  -0.145    -0.449     -0.069    0        0     7,725,548        v1.3.rst
v1.3                dpc_top   final  +0.035    0          +0.068    0        0     7,733,900        v1.3.rst
v1.4                dpc_top   place  +0.651    0          -1.299    160      n/a   7,656,339        v1.4.rst
v1.4                dpc_top   cts    +0.131    0          +0.045    n/a      n/a   7,709,688        v1.4.rst
v1.4                dpc_top   route  -0.016    -0.016     -0.041    0        0     7,722,745        v1.4.rst
v1.4                dpc_top   final  +0.211    0          +0.064    0        0     7,730,630        v1.4.rst
=================== ========= ====== ========= ========== ========= ======== ===== ================ ==========================

The pictures in ``img/`` are generated: ``dpc_top_place.png`` by ``make
pictures`` from run place-1's top database, ``dpc_lane_place.png`` and
``dpc_lane_route.png`` and ``dpc_top_route.png`` from the images that ``flow/place.tcl`` and
``flow/final.tcl`` save beside each database, and ``dpc_lane_final.png`` and
``dpc_top_final.png`` by ``make final-pictures`` from run v1.4's final images
(the lane's is run v1.3's layout),
each reduced to 1000 pixels wide in 64 colours with ImageMagick.
