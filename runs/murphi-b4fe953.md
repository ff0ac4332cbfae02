# Murphi models with the scheduler's register stages at b4fe953

The scheduler model now contains the register stages between each bank port and its SRAM controller, the controllers' abort beats and the flush that empties the command and write stages (`doc/protocol_checks.rst`). All four configurations pass and all three planted bugs are found. The run used rumur v2025.02.02 from Debian with state packing off, verifiers compiled with `cc -O2 -mcx16` and 6 threads, on a machine shared with three place-and-route jobs.

```
make -C formal model
make -C formal planted
```

| Configuration | States | Rules fired | Time | Result | At bd1e633 |
|---|---|---|---|---|---|
| sched | 20,431,035 | 46,450,779 | 519 s | pass | 12,497,839 states, 148 s |
| sched_four_frames | 1,592,617 | 2,252,138 | 52 s | pass | 8,686,802 states, 123 s |
| sram_credit | 31,646,336 | 170,211,328 | 77 s | pass | unchanged model |
| sram_credit_one_stage | 7,085,248 | 38,766,144 | 118 s | pass | unchanged model |

```
sched: pass, 20431035 states, 46450779 rules fired in 519s (wall 520 s)
sched_four_frames: pass, 1592617 states, 2252138 rules fired in 52s (wall 52 s)
sram_credit: pass, 31646336 states, 170211328 rules fired in 77s (wall 77 s)
sram_credit_one_stage: pass, 7085248 states, 38766144 rules fired in 118s (wall 119 s)
model: all configurations pass
planted: all three planted bugs found
```

The first full model with the stages ran past 900 s and 277 million states. Two changes brought it within the limit. The steps that the RTL takes in the next cycle (a stage passing its entry on, the port taking a read beat, the controller taking and executing a command, the start of a flush) fire before any other rule, so only an SRAM reset can fall between them, which cut the states about tenfold. The port's command queue and the controller's FIFO hold one entry each instead of 8 and 16. Most of the 519 s of `sched` is rumur's liveness pass, which runs on one thread, so the limit was raised from 300 s to 900 s. The four-frame configuration got smaller, because the one-entry queues leave fewer orders of commands.

No counterexample came up, so the RTL was not changed. The new planted bug, a bank port that takes returns without comparing the epoch in their tag, was found within 90,000 states in each of two runs (`return with no burst outstanding at the port`).

Not checked: the write-data bus register and the port's registered room flag of 0b94a25, because write data are at the port when their command leaves it in the model, the address pipeline, and queues deeper than one entry.
