ci-01: CI with the coverage check
=================================  ===================  ===================

With the RTL frozen, CI's sign-off run in ``make bench-ci`` takes coverage along with lock, design,
bench and mutants (commit 6a9f28d). ``.ci/run`` was timed in a fresh clone with an empty home
folder and a new build folder, once at commit 6a9f28d and once at commit 4a46211 just before it.
Both runs were held to four processors, on a machine that other long runs shared. Both passed.

The bench half of ``.ci/run`` ends with the sign-off run::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 949 s

=================================  ===================  ===================
Time (minutes and seconds)         4a46211              6a9f28d, coverage
=================================  ===================  ===================
Whole run                          31:35                28:48
Bench half                         15:07                17:07
Placement half                     31:35                28:47
Bench check                        1:45                 2:54
Coverage check                     not run              3:14
Mutants check                      14:15                15:49
Synthesis                          7:06                 8:19
Floorplan and power grid           1:56                 1:31
Global and pin placement           5:07                 3:55
Design repair after placement      8:05                 6:36
Detailed placement                 2:05                 1:32
Mode checks, DEF, early, chains    4:02                 3:39
Load average, start and end        9.84 and 11.06       18.38 and 14.30
=================================  ===================  ===================

The coverage check adds about two minutes to the bench half, which still ends more than ten minutes
before the placement half. CI's time is therefore the placement half's, and the change in load
between the two runs moved it by more than coverage did. On four processors the placement half
alone is over 20 minutes. Synthesis ran at 50% to 60% of one processor while the bench half shared
the four, and the design repair after placement, which inserts buffers in two rounds (about 13,400
at commit 6a9f28d), took 6.5 to 8 minutes.

Not measured here is CI on the whole machine, where the two halves do not compete for four
processors.
