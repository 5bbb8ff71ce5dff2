First sign-off testbench run (bench-1)
======================================

Commit c5b1fc3, ``signoff run signoff/gsch_top.toml --only
lock,design,bench``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    FAIL  bench        13 of 14 items passed, 38 s
            fail run/test=ownership: BENCH FAIL, after: CHECK FAIL at cycle 4882: offset 5000 after 5000 at cycle 4834, and the message cannot have left the list: id 2720 offset 5000 remaining 4000 rank 0 last 1
    figures: bench_cycles_per_100_arrivals=200 bench_grant_latency_cycles=15 bench_refill_cycles_per_message=16.07

The ownership run reuses a slice-0 ID about 12 cycles after its previous
life completed. The new life is granted once, completes, and is granted
again 42 cycles after its completion, with only six or seven messages
active, so it cannot have left the list and come back. It fails on every
seed. The fault is in the engine and is being fixed there; the testbench
stays as it is.

The refill run measured 16.07 cycles per message, not the planned one
message every 4 cycles. The admission rule that keeps a large message from
overtaking smaller ones in a slice makes every pull wait for the slice that
yielded last, so the whole list refills at one message per slice round
trip. The specification now states this rate.
