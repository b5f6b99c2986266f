CI time and its timeline
========================

CI took 35.3 and 39.5 minutes on clean clones in release 1.3, against the 30
minutes aimed at. Both runs were clean clones with an empty HOME, as CI runs
them, and the memory figures are those of the whole machine.

Before the change
-----------------

A clean clone of commit ec30837 (release 1.3's build with its records)
passed in 2,556 s (42.6 minutes) at a peak of 31.4 GB. It shared the machine
with the two slow-corner power runs of runs record "Power of release 1.3" and
with synthesis, simulation and layout runs of other work trees, so the load
stood between 12 and 28 on 15 cores, and the time is longer than the 35.3
minutes that release 1.3 measured alone. Its process samples did not record
working folders, so only the sign-off runs could be told apart from the
other work, and they gave the shape of the run: the six layout checks of both
blocks (slack, routing and frozen), which took turns under one lock, ran one
after another from the eighth minute to the end.

After the change
----------------

The slack checks now take turns under one lock, and the routing and frozen
checks under another, so one slack check (at most 18 GB) runs beside one
routing or frozen check (at most 10 GB). The unit testbenches joined CI, and
the layout stages carry the leakage recovery, which adds about two minutes to
the two-bank block's flow. A clean clone of commit 031623f passed in 1,400 s
(23.3 minutes) at a peak of 26.4 GB, with only a small ECO equivalence job
and two picture runs beside it. The timeline below comes from process
samples every 10 s (``scripts/ci_samples.sh``, then
``scripts/ci_timeline.py``), in minutes from the start:

===================================  ==========  ======  ======
Part                                 Block       Start   End
===================================  ==========  ======  ======
Function checks (bench, mutants)     both        0.2     9.7
Layout, floorplan to final           one bank    0.9     6.0
Layout, floorplan to final           two banks   0.9     8.3
Early sign-off run                   one bank    1.5     4.1
Early sign-off run                   two banks   2.4     5.6
Metal ECO ``r1``                     one bank    6.3     7.5
Metal ECO ``r1``                     two banks   7.5     9.7
Slack check                          one bank    7.9     11.4
Routing check                        one bank    7.9     12.7
Slack check (waited from 10.1)       two banks   11.6    15.8
Frozen check (waited from 9.3)       one bank    12.8    14.7
Routing check (waited from 10.1)     two banks   14.9    20.7
Frozen check (waited from 11.6)      two banks   20.9    23.2
===================================  ==========  ======  ======

The routing lock now sets the end: the two-bank routing check waits about
five minutes behind the derivative's routing and frozen checks, and its own
frozen check follows it. Taking the frozen checks out of the lock would save
about two minutes, at the cost of a third sign-off run beside the slack and
routing checks. The function checks end by the tenth minute, so the mutant
runs meet only the derivative's first slack and routing checks, for under
two minutes, which the 26.4 GB peak includes.

A second clean clone, of commit fb93da7 (records and the README after
031623f), passed in 1,432 s (23.9 minutes) at a peak of 29.4 GB, with the
two-bank block's port-path runs and the clock latency and drop measurements
of runs record "Power recovery" beside it.

At the release
--------------

Release 1.4's commit b4c376c passed CI's own run after it landed in 1,402 s
(23.4 minutes). The machine was then replaced, and a clean clone of the same
commit, run as CI runs it with an empty HOME and with nothing else running,
passed on the new machine in 1,856 s (30.9 minutes) at a peak of 26.7 GB.
The new machine is slower: each part took longer than in the 031623f run,
the two-bank block's layout to final 9.7 minutes against 8.3 and its routing
check 8.8 minutes against 5.8. From its process samples:

===================================  ==========  ======  ======
Part                                 Block       Start   End
===================================  ==========  ======  ======
Function checks (bench, mutants)     one bank    0.2     10.3
Function checks (bench, mutants)     two banks   0.2     11.4
Layout, placement to final           one bank    1.4     6.9
Layout, placement to final           two banks   1.4     9.7
Early sign-off run                   one bank    2.2     4.7
Early sign-off run                   two banks   2.8     6.1
Metal ECO ``r1``                     one bank    7.1     8.8
Metal ECO ``r1``                     two banks   7.1     11.8
Slack check                          one bank    9.3     13.7
Routing check                        one bank    9.3     15.8
Slack check (waited from 12.2)       two banks   13.9    19.6
Frozen check (waited from 11.0)      one bank    16.0    18.7
Routing check (waited from 12.2)     two banks   18.9    27.6
Frozen check (waited from 13.9)      two banks   27.8    30.8
===================================  ==========  ======  ======

The routing lock set the end again. The two-bank routing check waited
behind the derivative's routing and frozen checks, and its own frozen check
followed it, so the last 19 minutes ran four checks one after another.

Frozen checks under a lock of their own
---------------------------------------

Commit 98cda80 gives the frozen checks of both ``r1`` ECOs a lock of their
own, so that one frozen check (5 GB at one bank alone) can run beside one
slack and one routing check. It changes only the ``ci`` recipe and the
frozen check's lock, which no release step uses. A clean clone of 98cda80,
run the same way on the new machine with nothing else running, passed in
1,668 s (27.8 minutes) at a peak of 29.2 GB:

===================================  ==========  ======  ======
Part                                 Block       Start   End
===================================  ==========  ======  ======
Function checks (bench, mutants)     one bank    0.2     10.5
Function checks (bench, mutants)     two banks   0.2     11.6
Layout, placement to final           one bank    1.4     7.8
Layout, placement to final           two banks   1.4     10.3
Early sign-off run                   one bank    2.2     5.0
Early sign-off run                   two banks   3.1     7.0
Metal ECO ``r1``                     one bank    9.3     9.5
Metal ECO ``r1``                     two banks   9.3     12.4
Slack check                          one bank    10.2    15.1
Routing check                        one bank    10.2    17.6
Frozen check                         one bank    11.8    14.7
Frozen check                         two banks   14.9    18.8
Slack check (waited from 12.8)       two banks   15.3    22.4
Routing check (waited from 12.8)     two banks   17.8    27.6
===================================  ==========  ======  ======

The two-bank routing check now sets the end by itself, after waiting five
minutes behind the derivative's, and the margin to 30 minutes is about two
minutes on this machine. Letting both routing checks run side by side would
save those five minutes for about 10 GB more at the peak, which was not
tried.
