Backpressure run
================

The tagger registers ``m_tag_ready`` at the port, and one cycle after it falls
every pipeline register and the list swap hold on the single advance enable.
There is no skid buffer. The sustained run shows on each final netlist that no
tag record is lost, duplicated or altered while the sorter applies random
backpressure. This record gives the runs on the final netlists of runs F3 and H1.

How the run works
-----------------

The run is the workload run of the testbench. Its first phase sends 40 pairs
of 8-beat lists and events back to back with ``m_tag_ready`` high, and measures
throughput and latency. Its second phase sends 200 pairs of random length
(lists of 1 to 8 beats, events of 1 to 16 beats, 20% source gaps) while
``m_tag_ready`` is drawn high with a probability of 75% and each level is held
for 1 to 8 cycles. The bench seed chooses the traffic and the ready pattern.

The testbench compares every output beat with its model. The runner also binds
a scoreboard into the testbench that follows the records by order alone: each
shower record accepted at the input must leave the output exactly once, in
order, with its cluster ID, z0, t0 and saturation flags. It counts records
lost, duplicated, altered and still waiting when the simulation ends. The
vertex index, count and flags depend on the event's list and are left to the
testbench's model.

To repeat the run on a netlist, for example the closing run's::

   tests/backpressure/run.sh asap7 build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/6_final.v
   tests/backpressure/run.sh ihp build/vtx_tagger_ihp/results/ihp-sg13g2/vtx_tagger/base/6_final.v

The netlist is simulated in Verilator without delays. Yosys builds the cell
models from the kit's typical Liberty, and the clock gates come from the models
of the scan shift test. Every flop starts from a random value, and the
testbench holds ``scan_en`` and ``scan_in`` at 0. Seeds 1 to 10 run by default
(``--seeds`` changes them). A run passes when the testbench passes, every
record sent is checked, nothing is lost, duplicated, altered or left waiting,
backpressure was applied, and the latency without backpressure is within the
specification's 12 cycles.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Kit
     - Run and commit
     - Netlist
     - SHA-256
   * - ASAP7
     - F3, 214e978
     - ``6_final.v``
     - 469aba6bd5d39d233125f7c9edee29f3416f4cba4140e8e1a08394b74a122369
   * - IHP
     - F3, 0267713
     - ``6_final.v``
     - 19677ebe6618a70a3bfe262f471073ad4bbf1503ffaddde5de3f43309d1a28ea

The testbench was that of commit 37b58b2, unchanged since run F3 was built.

Results
-------

Without backpressure every seed gave 3.000 showers per cycle (960 in 320
cycles) and a latency of 9 cycles on both kits, which equals the testbench's
own figures. The table gives the second phase. Ready low counts the cycles with
``m_tag_ready`` low among those in which backpressure was applied. Showers per
cycle run from the first to the last input handshake of the phase, so source
gaps and the drain at the end of each round are included. With ready high in
about 75% of cycles the output alone allows at most 2.25. Latency is the longest
time from input handshake to the first cycle with the beat offered.

.. list-table::
   :header-rows: 1

   * - Kit
     - Seed
     - Ready low
     - Records sent and checked
     - Lost, duplicated, altered
     - Showers per cycle
     - Latency
   * - ASAP7
     - 1
     - 944 of 3583
     - 5649
     - 0, 0, 0
     - 1.316
     - 38
   * - ASAP7
     - 2
     - 1022 of 3797
     - 5825
     - 0, 0, 0
     - 1.290
     - 42
   * - ASAP7
     - 3
     - 1158 of 3894
     - 5838
     - 0, 0, 0
     - 1.268
     - 42
   * - ASAP7
     - 4
     - 925 of 3647
     - 5916
     - 0, 0, 0
     - 1.365
     - 45
   * - ASAP7
     - 5
     - 1143 of 3853
     - 5812
     - 0, 0, 0
     - 1.264
     - 46
   * - ASAP7
     - 6
     - 847 of 3524
     - 5641
     - 0, 0, 0
     - 1.339
     - 57
   * - ASAP7
     - 7
     - 893 of 3577
     - 5599
     - 0, 0, 0
     - 1.306
     - 33
   * - ASAP7
     - 8
     - 932 of 3671
     - 5779
     - 0, 0, 0
     - 1.320
     - 34
   * - ASAP7
     - 9
     - 1016 of 3707
     - 5673
     - 0, 0, 0
     - 1.279
     - 35
   * - ASAP7
     - 10
     - 913 of 3649
     - 5918
     - 0, 0, 0
     - 1.367
     - 45
   * - IHP
     - 1
     - 1017 of 3786
     - 5927
     - 0, 0, 0
     - 1.320
     - 36
   * - IHP
     - 2
     - 868 of 3594
     - 5871
     - 0, 0, 0
     - 1.375
     - 34
   * - IHP
     - 3
     - 738 of 3402
     - 5686
     - 0, 0, 0
     - 1.395
     - 33
   * - IHP
     - 4
     - 891 of 3380
     - 5542
     - 0, 0, 0
     - 1.365
     - 38
   * - IHP
     - 5
     - 757 of 3271
     - 5296
     - 0, 0, 0
     - 1.333
     - 37
   * - IHP
     - 6
     - 963 of 3613
     - 5620
     - 0, 0, 0
     - 1.300
     - 51
   * - IHP
     - 7
     - 890 of 3597
     - 5749
     - 0, 0, 0
     - 1.340
     - 35
   * - IHP
     - 8
     - 885 of 3664
     - 5844
     - 0, 0, 0
     - 1.343
     - 35
   * - IHP
     - 9
     - 876 of 3591
     - 5764
     - 0, 0, 0
     - 1.349
     - 37
   * - IHP
     - 10
     - 922 of 3735
     - 5944
     - 0, 0, 0
     - 1.342
     - 37

All 20 runs passed. Building took 195 s for ASAP7 and 303 s for IHP on two
cores, and each seed ran in about one second.

Sign-off's gate simulation
--------------------------

The gatesim check of run F3 runs the same workload run with seed 1 on each
final netlist, from three random starts and from all ones, and all of them
passed. Its frozen cycles equal the ready-low cycles of seed 1 above, so it
applied the same pattern. From ASAP7's log
(``build/signoff_runs/vtx_tagger_asap7/gatesim/final/run.test=workload,seed=1.seed1.log``)::

   workload phase 1: 960 showers in 320 cycles, longest latency 9 cycles
   test workload: 1990 output beats checked, 944 frozen cycles, ended at cycle 9323
   BENCH PASS

IHP's log gives 2073 beats and 1017 frozen cycles. These logs cover the
check but print no record counts and no throughput under backpressure, which
is why the runner above gives the figures. Sign-off wrote IHP's netlist from
``6_final.odb``. It differs from ``6_final.v`` only in 191 antenna diodes
(``sg13g2_antennanp``), which have no function.

Runs on bad netlists
--------------------

Each bad netlist is a copy of an F3 netlist with one line changed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Change
     - Outcome
   * - ASAP7, seeds 1 and 2
     - ``u_tag_output.u_output.g_group[0].value[21]`` (bit 0 of z0 in record
       0) clocked from the ungated tree, so it ignores the freeze
     - FAIL. Phase 1 passes (960 records, latency 9). Both seeds fail in
       phase 2 when the bit moves during a freeze. Seed 2 counts 1 altered
       record
   * - ASAP7, seed 1
     - the same register's D input tied to 0
     - FAIL in phase 1, 5 altered records
   * - IHP, seed 1
     - D input of ``u_tag_output.m_tag_valid`` tied to 0
     - FAIL, 42 records in 14 beats left waiting

The runner's lines for the first case, seed 2::

   errors         0 lost, 0 duplicated, 1 altered (beats: 0, 0, 1)
   ERROR cycle 5083 (4691.484 ns): the output changed in a cycle after m_tag_ready was low
   FAIL seed 2: the testbench did not pass
   FAIL seed 2: 1215 of 1240 records checked

The testbench stops at its sixth error, so the scoreboard's counts on a bad
netlist cover only the records before that point.

What was not run
----------------

The runner starts from random values only, not from all ones as sign-off also
does. No bad netlist made the scoreboard count a duplicated record. Cell delays
are not simulated. The other testbench runs that apply random backpressure
(for example ``ready`` and ``lists``) ran on the netlists only in sign-off's
gatesim. The closing run's netlists have not been run yet.

Run H1
------

``make signoff`` runs the same workload on the final netlist of each kit of
the closing build H1 (``scripts/signoff.sh``, own checks). Both netlists come
from the build whose last ECO ran with the scripts of fec8b1c; the ASAP7
netlist is that of its routed database, since its ECO left routing markers.

.. list-table::
   :header-rows: 1

   * - Kit
     - Netlist SHA-256
   * - ASAP7
     - 4269617ff63ab4eed76a94c4123255bc17e5bc8c1dd2eb661b109f21322391b9
   * - IHP
     - 3f69214f804a59aa32b38ccfbd6113bab134867dc7213754d7b0104209d576ab

All 20 runs passed. Without backpressure every seed gave 3.000 showers per
cycle and a latency of 9 cycles on both kits.

.. list-table::
   :header-rows: 1

   * - Kit
     - Seed
     - Ready low
     - Records sent and checked
     - Lost, duplicated, altered
     - Showers per cycle
     - Latency
   * - ASAP7
     - 1
     - 944 of 3583
     - 5649
     - 0, 0, 0
     - 1.316
     - 38
   * - ASAP7
     - 2
     - 1022 of 3797
     - 5825
     - 0, 0, 0
     - 1.290
     - 42
   * - ASAP7
     - 3
     - 1158 of 3894
     - 5838
     - 0, 0, 0
     - 1.268
     - 42
   * - ASAP7
     - 4
     - 925 of 3647
     - 5916
     - 0, 0, 0
     - 1.365
     - 45
   * - ASAP7
     - 5
     - 1143 of 3853
     - 5812
     - 0, 0, 0
     - 1.264
     - 46
   * - ASAP7
     - 6
     - 847 of 3524
     - 5641
     - 0, 0, 0
     - 1.339
     - 57
   * - ASAP7
     - 7
     - 893 of 3577
     - 5599
     - 0, 0, 0
     - 1.306
     - 33
   * - ASAP7
     - 8
     - 932 of 3671
     - 5779
     - 0, 0, 0
     - 1.320
     - 34
   * - ASAP7
     - 9
     - 1016 of 3707
     - 5673
     - 0, 0, 0
     - 1.279
     - 35
   * - ASAP7
     - 10
     - 913 of 3649
     - 5918
     - 0, 0, 0
     - 1.367
     - 45
   * - IHP
     - 1
     - 1017 of 3786
     - 5927
     - 0, 0, 0
     - 1.320
     - 36
   * - IHP
     - 2
     - 868 of 3594
     - 5871
     - 0, 0, 0
     - 1.375
     - 34
   * - IHP
     - 3
     - 738 of 3402
     - 5686
     - 0, 0, 0
     - 1.395
     - 33
   * - IHP
     - 4
     - 891 of 3380
     - 5542
     - 0, 0, 0
     - 1.365
     - 38
   * - IHP
     - 5
     - 757 of 3271
     - 5296
     - 0, 0, 0
     - 1.333
     - 37
   * - IHP
     - 6
     - 963 of 3613
     - 5620
     - 0, 0, 0
     - 1.300
     - 51
   * - IHP
     - 7
     - 890 of 3597
     - 5749
     - 0, 0, 0
     - 1.340
     - 35
   * - IHP
     - 8
     - 885 of 3664
     - 5844
     - 0, 0, 0
     - 1.343
     - 35
   * - IHP
     - 9
     - 876 of 3591
     - 5764
     - 0, 0, 0
     - 1.349
     - 37
   * - IHP
     - 10
     - 922 of 3735
     - 5944
     - 0, 0, 0
     - 1.342
     - 37

Run J1
------

The closing build J1 ran the same ten seeds on the final netlist of each kit
(``scripts/signoff.sh`` in ``make -k signoff`` at b9f0bd5). Each run
passed, with 0 records lost, duplicated or altered, 3.000 showers per cycle
and a latency of 9 cycles without backpressure.

.. list-table::
   :header-rows: 1

   * - Kit
     - Netlist SHA-256 (first 16 digits)
     - Result
   * - ASAP7
     - 4269617ff63ab4ee
     - PASS backpressure asap7: 10 of 10 runs passed
   * - IHP
     - 3b2203c5f4e2799a
     - PASS backpressure ihp: 10 of 10 runs passed
