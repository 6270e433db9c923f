=============================
B1: benches at 32 entries
=============================

Run B1 is ``signoff run signoff/rdc_top.toml --only design,bench`` after the
change to 32 entries, with the partition bench run alike. All ten partition
runs and all twelve top runs passed. The workload and latency runs printed::

    bench_lookups_per_cycle=4 bench_bursts_per_cycle=4 bench_return_gbps=102.4
    bench_request_latency_cycles=9 bench_return_latency_cycles=7
    bench_random_return_gbps=55.59 bench_instep_return_gbps=34.65

================================  ======  ==========
Figure                            Limit   B1
================================  ======  ==========
Lookups per cycle                 3.98    4.00
Bursts per cycle                  3.98    4.00
Return data (GB/s)                102.0   102.4
Request latency (cycles)          10      9
Return latency (cycles)           8       7
Random traffic (GB/s)             none    55.6
In-step return order (GB/s)       none    34.7
================================  ======  ==========

The in-step return order of review case S1 reaches 34.7 GB/s, a third of the
full rate. That weakness is open and listed in the review table. Mutants
were then run with more cases added to both benches: ``rdc_chan`` caught 29 of
30 and 20 of 20 in control logic, ``rdc_top`` 26 of 30 and 17 of 20, and line
and branch coverage was 100% at both levels.
