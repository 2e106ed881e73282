.. ------------------------------------------------------------------
.. runs.rst  table of flow runs of whipbird_sync
.. ------------------------------------------------------------------

=====================
Whipbird-SYNC runs
=====================

1 Table of runs
===============

Every flow run that decided something is listed below, failed ones too.
Timing is in ``func``, in ps, at the stage given: for placement at the
slow corner with ideal clocks and placement parasitics before any timing
repair, and from the clock tree on with propagated clocks after the
stage's repair, worst over SS and FF. Hold is the worst hold slack.
Overflow is that of global routing and DRC the detailed router's count.
Area is the standard-cell area of the stage's database, and utilization
counts cells, taps and macros over the core. Sign-off figures of the
routed runs are in ``first_full_pass.rst`` (F1), ``closure_f2.rst``
(F2), ``closure_f3.rst`` (F3), ``closure_f4.rst`` (F4, which also
holds the hand-off views with their check) and ``closure_f5.rst`` (F5,
``make signoff`` from a clean checkout, with the CI time and the
placement runs G0 to G2), and the hand-off views of F2
with their check in ``views_f2.rst``. Release 1.0 rebuilt for its power
by part and unit is run F6 (``power_f6.rst``), and release 1.1's first
runs are T2 and H1 (``gating_h1.rst``); its repairs were laid out in
runs C1 and K1 (``repairs_k1.rst``), run K2 rebuilt it from an empty
build through sign-off (``signoff_k2.rst``), and run K3 built it again
from the clock tree on with the port register step (``signoff_k3.rst``).

=====  ====================  =========  ========  ===========  ========  ========  =====  ==========  ======  =======================
Run    RTL and settings      Stage      WNS       TNS          Hold WNS  Overflow  DRC    Cells um2   Util.   Record
=====  ====================  =========  ========  ===========  ========  ========  =====  ==========  ======  =======================
S1     first units, TAPS 5   synthesis  \-        \-           \-        \-        \-     15,006.0    \-      ``first_synthesis.rst``
S2     ``ab83612``, TAPS 3   synthesis  \-        \-           \-        \-        \-     14,147.5    \-      ``first_synthesis.rst``
P1     first units, TAPS 5   placement  -367.9    -328,987     \-        \-        \-     \-          \-      ``placement.rst``
P2     ``ab83612``           placement  -283.3    \-           \-        \-        \-     \-          \-      ``placement.rst``
P3     ``ab83612``, outline  placement  -319.5    -237,005     -10.9     \-        \-     15,115.7    49.76%  ``placement.rst``
       228.15 um
S3     ``d108763``,          synthesis  \-        \-           \-        \-        \-     15,232.6    \-      ``placement.rst``
       ``ABC_AREA = 1``
P4     ``d108763``,          placement  -348.9    -23,122      -11.0     \-        \-     \-          \-      ``placement.rst``
       ``ABC_AREA = 1``
P5     ``1b92a63``, outline  placement  -93.7     -3,403       -11.0     \-        \-     15,450.2    48.56%  ``placement.rst``
       232.2 um
P6     ``1b92a63``, outline  placement  -81.4     -7,918       -10.5     \-        \-     15,467.8    50.94%  ``placement.rst``
       226.8 um
T1     P6 database, chains   global     +8.2      0            +15.0     0         \-     \-          \-      ``first_full_pass.rst``
       at the tree stage     route
F1     ``621842e``, chains   placement  -356.8    -28,286      -10.8     \-        \-     15,835.4    51.55%  ``first_full_pass.rst``
       after global place
F1     (same run)            clock      -25.3     -45          +14.4     \-        \-     \-          \-      ``first_full_pass.rst``
                             tree
F1     (same run)            global     -23.5     -45          +15.0     0         \-     \-          \-      ``first_full_pass.rst``
                             route
F1     (same run)            detailed   \-        \-           \-        \-        0      16,824.3    53.20%  ``first_full_pass.rst``
                             route
F2     ``621842e``, grid     placement  -358.2    -27,261      -10.8     \-        \-     15,838.0    51.56%  ``closure_f2.rst``
       M6/M7, 6.4 um mesh
F2     (same run)            clock      -25.7     -846         +14.8     \-        \-     \-          \-      ``closure_f2.rst``
                             tree
F2     (same run)            global     +5.1      0            +15.0     0         \-     \-          \-      ``closure_f2.rst``
                             route
F2     (same run)            detailed   \-        \-           \-        \-        0      16,819.0    53.19%  ``closure_f2.rst``
                             route
F3     ``621842e``, arrays   placement  -292.8    -22,229      -10.9     \-        \-     15,736.8    51.39%  ``closure_f3.rst``
       per element, port
       buffers at pins
F3     (same run)            clock      -7.1      -7           +14.8     \-        \-     \-          \-      ``closure_f3.rst``
                             tree
F3     (same run)            global     -11.3     -11          +15.0     0         \-     \-          \-      ``closure_f3.rst``
                             route
F3     (same run)            detailed   \-        \-           \-        \-        0      \-          \-      ``closure_f3.rst``
                             route
F3     (same run)            recovered  +4.7      0            -0.5      \-        \-     16,793.2    53.15%  ``closure_f3.rst``
                             final
F4     F3's routed           routed     +4.6      0            -0.5      \-        \-     \-          \-      ``closure_f4.rst``
       database, extraction  repair
       in its own session
F4     (same run)            recovered  +4.7      0            -0.5      \-        \-     16,793.2    53.15%  ``closure_f4.rst``
                             final
F5     ``3bef535``, one      placement  -292.8    -22,229      -10.9     \-        \-     15,736.8    51.39%  ``closure_f5.rst``
       ``make signoff``
       from a clean
       checkout
F5     (same run)            clock      -7.1      -7           +14.8     \-        \-     \-          \-      ``closure_f5.rst``
                             tree
F5     (same run)            global     -11.3     -11          +15.0     0         \-     \-          \-      ``closure_f5.rst``
                             route
F5     (same run)            detailed   \-        \-           \-        \-        0      \-          \-      ``closure_f5.rst``
                             route
F5     (same run)            routed     +4.6      0            -0.5      \-        \-     \-          \-      ``closure_f5.rst``
                             repair
F5     (same run)            recovered  +4.7      0            -0.5      \-        \-     16,793.2    53.15%  ``closure_f5.rst``
                             final
G1     F5's floorplan, one   placement  -431.5    -44,477      -10.9     \-        \-     \-          \-      ``closure_f5.rst``
       timing-driven pass
G2     F5's floorplan, two   placement  -846.1    -890,934     -10.7     \-        \-     \-          \-      ``closure_f5.rst``
       passes, repairs
       not kept
F6     ``870276a``           recovered  +4.7      0            -0.5      \-        \-     16,793.2    53.15%  ``power_f6.rst``
       (release 1.0)         final
       rebuilt for its
       power
T2     1.1 RTL, 4 threads,   clock      +9.9      0            +14.6     \-        \-     16,646.7    52.56%  ``gating_h1.rst``
       SRAM gates on one     tree
       leaf
H1     ``c157646``           clock      +9.9      0            +14.5     \-        \-     16,561.8    52.42%  ``gating_h1.rst``
       (release 1.1 RTL)     tree
H1     (same run)            global     -4.7      -6           +15.0     0         \-     \-          \-      ``gating_h1.rst``
                             route
H2     ``85af546``, SRAM     clock      +9.8      0            +14.6     \-        \-     \-          \-      ``gating_h1.rst``
       gates at x4           tree
H2     (same run)            global     -4.7      -6           +15.0     0         \-     \-          \-      ``gating_h1.rst``
                             route
C1     ``db25b71``, clock    clock      -296.6    \-           +14.8     \-        \-     \-          \-      ``repairs_k1.rst``
       pin buffers before    tree
       the tree, 4 threads
C1     (same placement),     clock      +10.6     \-           +14.6     \-        \-     \-          \-      ``repairs_k1.rst``
       buffers after the     tree
       tree
C1     (same run)            global     +2.0      \-           +15.0     \-        \-     \-          \-      ``repairs_k1.rst``
                             route
K1     ``ff2a282``           clock      +8.1      \-           +13.9     \-        \-     \-          \-      ``repairs_k1.rst``
       (release 1.1 RTL      tree
       with the repairs)
K1     (same run)            global     -3.4      -3           +15.0     0         \-     \-          \-      ``repairs_k1.rst``
                             route
K1     (same run)            detailed   \-        \-           \-        \-        0      \-          \-      ``repairs_k1.rst``
                             route
K1     (same run)            routed     +11.4     0            -9.2      \-        \-     \-          \-      ``repairs_k1.rst``
                             extracted
K2     ``6fab444`` to        clock      +8.1      \-           +13.9     \-        \-     \-          \-      ``signoff_k2.rst``
       ``d63a5cf``, one      tree
       ``make signoff``
       from an empty build
K2     (same run)            global     -3.4      -3           +15.0     0         \-     \-          \-      ``signoff_k2.rst``
                             route
K2     (same run)            detailed   \-        \-           \-        \-        0      \-          \-      ``signoff_k2.rst``
                             route
K2     (same run)            routed     +13.3     0            +1.4      \-        0      \-          \-      ``signoff_k2.rst``
                             repair,
                             routed
                             again
K2     (same run)            recovered  +10.0     0            +1.6      \-        \-     16,290.6    52.31%  ``signoff_k2.rst``
                             final
K3     ``1779bf7``, port     clock      -1.9      \-           +13.9     \-        \-     \-          \-      ``signoff_k3.rst``
       register step after   tree
       the tree, on K2's
       placement
K3     (same run)            global     +10.2     \-           +15.0     0         \-     \-          \-      ``signoff_k3.rst``
                             route
K3     (same run)            detailed   \-        \-           \-        \-        0      \-          \-      ``signoff_k3.rst``
                             route
K3     (same run)            routed     +27.7     0            -1.5      \-        \-     \-          \-      ``signoff_k3.rst``
                             extracted
K3     (same run)            routed     +22.7     0            +4.4      \-        0      \-          \-      ``signoff_k3.rst``
                             repair,
                             routed
                             again
K3     (same run)            recovered  +10.2     0            +4.0      \-        \-     16,288.6    52.31%  ``signoff_k3.rst``
                             final
=====  ====================  =========  ========  ===========  ========  ========  =====  ==========  ======  =======================
