Runs
====

One row for each run that decided something. WNS and hold are the worst
setup slack at the slow corner and the worst hold slack at the fast corner, in
the ``func`` mode, from the flow's own timing (extracted parasitics from the
routed stages on). TNS is the sum of negative setup slack over all endpoints,
in ps unless the row says ns. Overflow is the global router's count of gcell edges over
their derated capacity; none was over the real track count. Area is the
standard-cell area without fill and taps. The SRAM macros have typical views
only, so every slack on their paths is an estimate.

=== ======= =========== ============ ========= ======= ======= ========= ====== ========== ======================
#   Commit   Rev        Stage        WNS (ps)  TNS     Hold    Overflow  DRC    Area um2   Record
=== ======= =========== ============ ========= ======= ======= ========= ====== ========== ======================
1   822e89e base        placement    +41.3     0       ideal   0         0      13,278     ``trial_netlist.rst``
                        (plan's                        clocks                   (84.9%)
                        outline)
2   dfd876d base        final        +15.9     0       +10.7   158       0      13,225     ``first_full_pass.rst``
                                                                                (48.2%)
3   dfd876d zm          final        +24.4     0       +7.0    166       0      see record ``first_full_pass.rst``
4   dfd876d base        sign-off     in record                                             ``first_full_pass.rst``
5   e29c46c base        final        +21.4     0       +5.3    158       0      see record ``first_full_pass.rst``
6   e29c46c zm          final        +28.6     0       +9.0    180       0      see record ``first_full_pass.rst``
7   d7e1477 base        final        +28.2     0       +6.3    140       0      13,291     ``freeze_pass.rst``
                                                                                (48.1%)
8   d7e1477 zm          final        +25.4     0       +8.6    149       0      14,282     ``freeze_pass.rst``
                                                                                (51.7%)
9   d7e1477 base        sign-off     +35.9     0       +6.6                     13,292     ``freeze_pass.rst``
                        (not
                        recorded)
10  84371a8 base        sign-off,    +35.9     0       +6.6                     13,292     ``freeze_pass.rst``
                        recorded,
                        PASS
11  84371a8 zm          sign-off,    +34.0     0       +8.9                     14,283     ``freeze_pass.rst``
                        recorded,
                        PASS
12  79b129c base        final, empty +28.2     0       +6.3    140       0      13,291     ``release.rst``
                        build
13  79b129c zm          final, empty +25.4     0       +8.6    149       0      14,282     ``release.rst``
                        build
14  5cfbfe5 base        sign-off,    +35.9     0       +6.6                     13,292     ``release.rst``
                        recorded,
                        PASS
15  5cfbfe5 zm          sign-off,    +34.0     0       +8.9                     14,283     ``release.rst``
                        recorded,
                        PASS
16  e829aae base        sign-off,    +35.9     0       +6.6                     13,292     ``release.rst``
                        release,
                        PASS
17  73c0eba base        final, empty +28.2     0       +6.3    140       0      13,291     ``release.rst``
                        build
18  73c0eba zm          final, empty +25.4     0       +8.6    149       0      14,282     ``release.rst``
                        build
19  73c0eba base        sign-off,    +35.9     0       +6.6                     13,292     ``release.rst``
                        release 1.0,
                        PASS
20  73c0eba zm          sign-off,    +34.0     0       +8.9                     14,283     ``release.rst``
                        release 1.0,
                        PASS
21  b6344bb zm_overlap  final, first +28.7     0       +8.9    233       0      16,354     ``overlap.rst``
    (RTL                layout                                                  (59.2%)
    patch)
22  56098d2 both        depth trial  in record                                             ``overlap.rst``
                        at 8, 12, 16
23  ace4cda overlap     final        +22.9     0       +8.7    175       0      15,347     ``overlap.rst``
                                                                                (55.6%)
24  ace4cda zm_overlap  final        +34.0     0       +6.9    217       0      16,237     ``overlap.rst``
                                                                                (58.8%)
25  ace4cda overlap     sign-off,    +34.4     0       +8.8                     15,348     ``overlap.rst``
                        recorded,
                        PASS
26  ace4cda zm_overlap  sign-off,    none                                                  ``overlap.rst``
                        recorded,    (killed:
                        first try    memory)
27  ace4cda zm_overlap  sign-off,    +45.1     0       +4.9                     16,238     ``overlap.rst``
                        recorded,
                        FAIL (audit
                        time-out)
28  ace4cda all three   final, empty as rows                                               ``overlap.rst``
                        build        23, 24
29  22f1d90 overlap     sign-off,    none                                                  ``overlap.rst``
                        release,
                        no verdict
                        (session
                        ended)
30  756463f zm_overlap  sign-off,                                                          ``overlap.rst``
                        four audit
                        checks,
                        no result
                        (session
                        ended)
31  21ede77 zm_overlap  sign-off,    none                                                  ``overlap.rst``
                        recorded     (killed:
                                     memory)
32  21ede77 overlap     sign-off,    none                                                  ``overlap.rst``
                        release,
                        no verdict
                        (machine
                        stopped)
33  21ede77 all three   final, empty +22.9 /   0       +8.7 /  175 /     0      as rows    ``overlap.rst``
                        build        +34.0             +6.9    217              23, 24
34  21ede77 zm_overlap  sign-off,    +45.1     0       +4.9                     16,238     ``overlap.rst``
                        recorded,
                        PASS
35  c79bfc9 overlap     sign-off,    +34.4     0       +8.8                     15,348     ``overlap.rst``
                        release 1.1,
                        PASS
36  c79bfc9 zm_overlap  sign-off,    +45.1     0       +4.9                     16,238     ``overlap.rst``
                        release 1.1,
                        PASS
37  5f5d977 base, zm    final, empty +28.2 /   0       +6.3 /  140 /     0      13,291 /   ``release.rst``
                        build        +25.4             +8.6    149              14,282
38  5f5d977 base, zm    sign-off,    none                                                  ``release.rst``
                        release,
                        cut off
39  5f5d977 base, zm    final, empty +28.2 /   0       +6.3 /  140 /     0      13,291 /   ``release.rst``
                        build        +25.4             +8.6    149              14,282
40  5f5d977 base        sign-off,    +35.9     0       +6.6                     13,292     ``release.rst``
                        release,
                        PASS
41  5f5d977 zm          sign-off,    +34.0     0       +8.9                     14,283     ``release.rst``
                        release,
                        PASS
42  3de76b2 overlap     final, empty +22.9     0       +8.7    175       0      15,347     ``fast.rst``
                        build
43  3de76b2 overlap     survey at    -85.1     -64.2   +8.7                                ``fast.rst``
                        833 ps                 ns
44  trial   1.1 RTL at  trial, final +12.1     0       +6.2    215       0      15,343     ``fast.rst``
            833 ps                                                              (55.6%)
45  trial   fast        fetch trials in record                                             ``fast.rst``
                        (simulator)
46  trial   fast        final,       -0.1      -0.1    +9.8    199       0      16,455     ``fast.rst``
            (before     normal                                                  (59.6%)
            fix 25)     effort
47  trial   fast        sign-off,    +7.7      0       +9.9                                ``fast.rst``
            (before     slack and
            fix 25)     electrical
48  529f30c fast        final,       -29.4     -0.23   +10.0   ..        ..     ..         ``fast.rst``
                        normal       (global   ns
                        effort,      route)
                        stopped
49  trial   fast        trial, high  +15.4     0       +10.0   248       ..     ..         ``fast.rst``
                        effort,      (global
                        global route route)
50  315dcb7 fast        final, high  +12.4     0       +6.5    248       0      16,384     ``fast.rst``
                        effort                                                  (59.3%)
51  315dcb7 fast        sign-off,    none                                                  ``fast.rst``
                        recorded,
                        stopped
52  41b91e6 fast        sign-off,    +19.1     0       +7.5                     16,386     ``fast.rst``
                        recorded,
                        PASS
53  41b91e6 base, fast  final, empty +28.2 /   0       +6.3 /  140 /     0      13,291 /   ``fast.rst``
                        build        +12.4             +6.5    248              16,384
54  315dcb7 four        final, empty equal to                                              ``fast.rst``
            earlier     build        1.0, 1.1
55  117665e fast        sign-off,    +19.1     0       +7.5                     16,386     ``fast.rst``
                        release 1.2,
                        PASS
56  117665e four        sign-off,    none                                                  ``fast.rst``
            earlier     release,
                        no verdict
                        (machine
                        stopped)
57  117665e four        final, empty equal to                                              ``fast.rst``
            earlier     build        1.0, 1.1
58  117665e overlap     sign-off,    +34.4     0       +8.8                     15,348     ``fast.rst``
                        release 1.2,
                        PASS
59  117665e base        sign-off,    +35.9     0       +6.6                     13,292     ``fast.rst``
                        release 1.2,
                        PASS
60  117665e zm_overlap  sign-off,    +45.1     0       +4.9                     16,238     ``fast.rst``
                        release 1.2,
                        PASS
61  117665e zm          sign-off,    +34.0     0       +8.9                     14,283     ``fast.rst``
                        release 1.2,
                        PASS
62  117665e fast        final        +12.4     0       +6.5    248       0      16,384     ``fast.rst``
63  117665e fast        sign-off,    +19.1     0       +7.5                     16,386     ``fast.rst``
                        release 1.2,
                        PASS
64  trial   spares      final, two   +23.7     0       +8.9    n/a       0      see record ``metal_fix.rst``
                        HB1 a
                        cluster
65  1712879 spares      final        +38.0     0       +9.5    153       0      15,651     ``metal_fix.rst``
                                                                                (56.7%)
66  1712879 spares      sign-off,    +45.6     0       +9.5                     15,666     ``metal_fix.rst``
                        recorded,
                        PASS
67  trial   metal_fix   ECO try 1                                        7      15,651     ``metal_fix.rst``
                        and 2,
                        stopped
68  trial   metal_fix   ECO try 3    -4.0      -4.0    +9.5              0      15,651     ``metal_fix.rst``
69  trial   metal_fix   ECO try 4    +13.2     0       +9.5              0      15,651     ``metal_fix.rst``
70  8b6f11c metal_fix   ECO, final   +29.5     0       +9.5              0      15,651     ``metal_fix.rst``
71  8b6f11c metal_fix   sign-off,    +40.6     0       +9.5                     15,666     ``metal_fix.rst``
                        recorded,
                        PASS
72  117665e five        final, empty equal to                                              ``metal_fix.rst``
            earlier     build        1.0 to
                                     1.2
73  04124aa five        final, empty equal to                                              ``metal_fix.rst``
            earlier     build        row 72
74  04124aa spares      sign-off,    +45.6     0       +9.5                     15,666     ``metal_fix.rst``
                        release 1.3,
                        PASS
75  04124aa metal_fix   sign-off,    none                                                  ``metal_fix.rst``
                        release,
                        FAIL (no
                        synthesis)
76  48dace5 metal_fix   sign-off,    +40.6     0       +9.5                     15,666     ``metal_fix.rst``
                        release 1.3,
                        PASS
77  f3d17f4 fixed       final        +31.3     0       +9.4    211       0      see record ``fixes.rst``
                        (before R13)
78  f3d17f4 zm_fixed    final        +23.6     0       +10.2   235       0      16,320     ``fixes.rst``
79  f3d17f4 fast_fixed  final        +10.7     0       +7.3    270       0      16,482     ``fixes.rst``
80  f3d17f4 fixed       final, spare see                                        see record ``fixes.rst``
                        check FAIL   record
81  bbde9d2 fixed       final        +27.4     0       +9.6    193       0      15,673     ``fixes.rst``
82  f3d17f4 zm_fixed    sign-off,    +28.2     0       +10.1                    16,321     ``fixes.rst``
                        recorded,
                        PASS
83  f3d17f4 fast_fixed  sign-off,    +18.7     0       +4.9                     16,483     ``fixes.rst``
                        recorded,
                        PASS
84  bbde9d2 fixed       sign-off,    +34.6     0       +9.5                     15,687     ``fixes.rst``
                        recorded,
                        PASS
=== ======= =========== ============ ========= ======= ======= ========= ====== ========== ======================

Rows 5 and 6 rebuild rows 2 and 3 from the stitching stage on, after the fixes
that the sign-off run of row 4 called for. Their RTL is that of dfd876d with
the header cache's one-hot assertion, which adds no logic. Rows 7 to 9 use the
frozen RTL (2327ac7) and the outline sized from its drop netlist. Rows 10 and
11 are ``make signoff`` on the layouts of rows 7 and 8 with the testbench of
84371a8. The slack of rows 9 to 11 is sign-off's own, over every mode and
corner.

Rows 12 and 13 rebuild both revisions from an empty build in a clean
checkout. Their layouts equal those of rows 7 and 8 byte for byte, and rows 14
and 15 are the recorded ``make signoff`` on them, which wrote
``runs/signoff.csv``. Row 16 is the base's release run, which compares its
figures with that record. The drop's release run at e829aae was cut off when
the machine stopped and gave no result.

Rows 17 to 20 are release 1.0: a clean checkout of 73c0eba rebuilt both
revisions from an empty build (routed netlists, abstracts, timing models and
SPEF equal by SHA-256 to those of rows 12 and 13), and ``make release`` ran
both release runs, each SIGNOFF PASS with nothing open and all 28 recorded
figures matched, and ``make handoff``.

Rows 21 to 30 are release 1.1 (``overlap.rst``). Row 21 routed the drop with
overlap from an earlier RTL patch to judge the frozen outline, and row 22
synthesized both revisions at three table depths to fix the depth at 12.
Rows 23 and 24 are the layouts that were signed off. Row 26 was stopped by
the out-of-memory killer while a third sign-off process ran, and row 27 ran
out of sign-off's time-out in the timing audit behind four checks. Row 28
rebuilt the 1.0 base and both 1.1 revisions from an empty build in a clean
checkout, equal by SHA-256 to rows 23 and 24, and row 29 is the base with
overlap's release run from there. Row 30 ran the four checks of row 27 again
on the same layout with more time. Rows 29 and 30 were still in sign-off's
timing audit when the session ended and gave no verdict. Row 31 was stopped by
the out-of-memory killer after its design check, while a release run and a
flow build shared the machine, and row 32 when the machine stopped. Row 33
rebuilt the 1.0 base and both 1.1 revisions from an empty build in fresh
checkouts (figures overlap / drop with overlap), the same slack and overflow
as rows 23 and 24, and row 34 is the drop with overlap's recorded sign-off on
it, alone on the machine. Rows 35 and 36 are release 1.1: the release runs
in two of row 33's checkouts after they moved to c79bfc9, one after the
other, each SIGNOFF PASS with nothing open and all 28 recorded figures
matched, and ``make handoff``. The slack of rows 25, 27, 34 to 36, 40 and 41
is sign-off's own, over every mode and corner.

Rows 37 to 41 check that both 1.0 configurations still build and pass from
the tree of release 1.1, where the 1.0 sources are locked
(``release.rst``, The 1.0 configurations after release 1.1). Row 37 rebuilt
both from an empty build in a clean checkout of 5f5d977, with routed netlists
and abstracts equal by SHA-256 to release 1.0's, and its release run, row 38,
was cut off with its build folder when the machine stopped. Row 39 rebuilt
them again on a new empty folder with the same result, and rows 40 and 41 are
``make release REVS="base zm"`` there, each SIGNOFF PASS with nothing open
and all 28 recorded figures matched.

Rows 42 to 52 are release 1.2, the 1.2 GHz grade (``fast.rst``). Row 42
rebuilt the 1.1 base from an empty build, equal by SHA-256 to its release,
and row 43 timed that layout unchanged against the grade's constraints (TNS
in ns). Rows 44 to 47 and 49 ran in trial folders or on patches that changed
before they were committed: row 44 took the 1.1 RTL through the whole flow
at 833 ps (4 threads), row 45 is the fetch trials in the simulator, row 46
the grade before the fix of design review case 25 at normal synthesis effort,
and row 47 sign-off's slack and electrical checks on it. Row 48 is the grade
with the fix at normal effort, which the flow stopped before detailed routing
(figures after repair at global route), and row 49 the same RTL at high
effort up to global route. Row 50 is the grade's layout, and row 52 its
recorded sign-off at 8 cores, after row 51 had been stopped by hand when its
power-up check failed on the new assertion (``fast.rst``, Sign-off). The
slack of rows 47 and 52 is sign-off's own, over every mode and corner.

Rows 53 to 55 are release 1.2. Row 53 rebuilt the 1.0 base and the grade from
an empty build in a clean checkout, the grade's routed netlist and abstract
equal by SHA-256 to row 50's, and row 54 the four earlier revisions in
another, with routed netlists equal to releases 1.0 and 1.1. Row 55 is the
grade's release run in row 53's checkout after it moved to 117665e, SIGNOFF
PASS with nothing open and all 28 recorded figures matched.
Row 56 is the release runs of the four earlier configurations in row 54's
checkout after it moved to 117665e, stopped with the machine before any
verdict. Row 57 rebuilt the four in a clean checkout of 117665e with an
empty build, with routed netlists equal to releases 1.0 and 1.1, and rows 58
to 61 are their release runs there, one at a time, each SIGNOFF PASS with
nothing open and all 28 recorded figures matched. Row 62 built the grade in
the same checkout after them, its routed netlist and abstract equal by
SHA-256 to row 50's, and row 63 is its release run there, SIGNOFF PASS with
nothing open and all 28 recorded figures matched.

Rows 64 to 72 are release 1.3 (``metal_fix.rst``). Row 64 was a first
``spares`` layout with two HB1xp67 delay cells a cluster, dropped for one
HB1xp67 and one HB2xp67 before the commit; its overflow was not kept. Row 65
is the ``spares`` layout and row 66 its recorded sign-off. Rows 67 to 70 are
the ECO trials on that database: tries 1 and 2 stopped with 7 router markers
at one spare, try 3 missed setup by 4.0 ps, try 4 met it, and try 5 (row 70)
is the committed ECO list. Row 71 is its recorded sign-off, with [frozen]
``base_layers`` and every cell figure at zero. Row 72 rebuilt the five earlier
revisions from release 1.2's tree (117665e) in a clean checkout, the
reference for the DEF digests of the 1.3 rebuild.

Rows 73 to 76 are the release runs of 1.3 in a clean checkout with an empty
build. Row 73 rebuilt the five earlier revisions with netlists, abstracts and
DEFs equal to row 72's. Row 74 is the release run of ``spares``. Row 75, the
first of ``metal_fix``, failed because ``make final`` did not synthesize the
fixed RTL for sign-off's equivalence, and row 76 ran after the fix in the
same checkout.
