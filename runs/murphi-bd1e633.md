# Murphi models of the scheduler protocol and the SRAM credit pipeline

Both models pass at commit bd1e633 in all four configurations. The run used rumur
v2025.02.02 from Debian, verifiers compiled with `cc -O2 -mcx16` and 15 threads on a
machine shared with place-and-route and simulation jobs (load average 11 to 28), so the
times vary from run to run.

```
make -C formal model
```

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| sched | 12,497,839 | 56,124,048 | 148 s | pass |
| sched_four_frames | 8,686,802 | 40,897,429 | 123 s | pass |
| sram_credit | 31,646,336 | 170,211,328 | 88 s | pass |
| sram_credit_one_stage | 7,085,248 | 38,766,144 | 114 s | pass |

```
sched: pass, 12497839 states, 56124048 rules fired in 148s (wall 148 s)
sched_four_frames: pass, 8686802 states, 40897429 rules fired in 123s (wall 123 s)
sram_credit: pass, 31646336 states, 170211328 rules fired in 88s (wall 88 s)
sram_credit_one_stage: pass, 7085248 states, 38766144 rules fired in 114s (wall 114 s)
model: all configurations pass
```

`make -C formal planted` found both planted bugs (row guard removed, credit check
removed) and passed. `make model` failed as it should with rumur taken off the path,
with `CC=no-such-cc`, with `TIME_LIMIT=3`, and with a compiler stand-in whose verifier
crashes (exit 139).

```
planted_sched: FAIL, model error: data of another frame returned as valid, 1137654 states, 4313550 rules fired in 1s, ...
planted_sram_credit: FAIL, model error: ...: write of out-of-range value into credit within rule "SRAM clock edge", ...
planted: both planted bugs found
```

## Counterexamples and fixes

The first scheduler model read the contract literally. It kept the reference across an
SRAM reset, issued the remaining rows of a request after the reset like any other rows,
dropped every return of an older epoch, and let frames start freely. It also had the
coarse reader as a third requester. Four errors came out one after the other. The SRAM
reset flushed the queued write of the last line of a frame that had just become the
reference, and a read of that line returned unwritten data. Dropping the reference was not
enough, because a request accepted before the reset issued its rows afterwards and read
the same line. With the request epoch in place, the abort beats of a read caught by the
reset carried the old epoch and were dropped, and the lane waited for ever. The last error
took 500 s and 46 GB to find. A frame N job was still waiting when frame N+2 started after
a broken frame N+1, and its read returned frame N+1 data as valid.

The fixes are rules R1 to R4 of the Protocol checks document. With them the model ran past
the time limit, so it was cut to two lanes (symmetric), windows at lines 0 and 2, return
queues holding whole bursts, and three frames when resets are included. Four frames
without resets run as a second configuration.

The first credit model cleared each FIFO side's pointers on that side's reset, as the
plain reading of the reset scheme does. At the port reset the core side cleared the
command FIFO's write pointer while the SRAM side was still running, and the SRAM side
read an entry it had already executed. The same error appeared with the reset
controller's acknowledge taken from the synchronizer (553 states) and from a register one
core cycle behind it (3,632 states). The fix is rule R7. The side in port reset keeps its pointers and the
side in domain reset follows the other side's pointers. With liveness and two-stage
synchronizers the fixed model took more than 300 s, so liveness is checked with one-stage
synchronizers and the two-stage configuration checks deadlock by stuttering.

| # | Model | Error before the fix | States before | After |
|---|---|---|---|---|
| 1 | scheduler | data never written returned as valid | 44,106 | pass |
| 2 | scheduler | data never written returned as valid | 92,559 | pass |
| 3 | scheduler | deadlock | 17,009,892 | pass |
| 4 | scheduler | data of another frame returned as valid | 366,661,948 | pass |
| 5 | credit | stale command read from the command FIFO | 553 | pass |
| 6 | credit | stale command read from the command FIFO | 3,632 | pass |

## Altered copies

Each rule was removed again from a copy of the fixed model to see that the model needs it.
The mark, scheduler-flush and liveness-only copies are of bd1e633. The others were taken
just before the committed text, which explores the same number of states.

| Copy | Result |
|---|---|
| scheduler, no row guard | data of another frame returned as valid (1,142,955 states) |
| scheduler, no request epoch | data of another frame returned as valid (16,211) |
| scheduler, reference kept at SRAM reset | data never written returned as valid (16,416) |
| scheduler, old-epoch aborts dropped | deadlock (22,877) |
| scheduler, four frames, no frame start hold | data of another frame returned as valid (5,605,452) |
| scheduler, mark back to 0 after the last line | data of another frame returned as valid (1,629,505) |
| scheduler, scheduler answers its own bursts and drops old returns | pass (10,064,793 states, 132 s) |
| credit, no credit check | credit out of range (4,859) |
| credit, no credit return | credits conserved failed (7,608) |
| credit, credit kept at reset | credits conserved failed (2,503) |
| credit, port reopens before the aborts end | beat lost, repeated or out of order (3,766,781) |
| credit, SRAM side clears its pointers to 0 | stale command read from the command FIFO (2,189) |
| credit, epoch raised one stage before the port closes | data beat of an older epoch (3,763) |
| credit, port never reopens | deadlock (2,597) |
| credit, port never reopens, liveness only | liveness violated (6,274,496) |
| credit, acknowledge from the synchronizer | pass (36,441,024) |
| credit, core sees its port reset one stage early | pass (29,598,208) |

The first liveness property of the credit model asked only that every outstanding read
complete. A copy whose port never reopens passed it, because no read could be started.
The property now also requires that the port can open again, and the same copy fails it.

## Not checked

Liveness of the credit model with two-stage synchronizers was not checked within the
limit. The coarse reader, priority arbitration, overlapping resets, the core reset in the
credit model, and two banks returning to one lane in the same cycle are not modelled.
Rule R4 has no mechanism in any unit yet.
