# Murphi models at 25e0f4d

The scheduler model now has the second register on each port's write-data room flag and the
margin of 14 beats of the RTL (bb6e13e). To keep two writes meeting in the port's data queue, the
model's queue grew to 5 beats with the flag low from 3, a margin of two beats as in the RTL; with 4
beats and the flag low from 2 the queue never held more than 2 beats and the planted bug of a flag
one cycle late was no longer found. A new planted bug sets the margin back to one beat. The
activity measure adds no window request and no SRAM traffic, so the model was not changed for it.

Both models pass at 25e0f4d in all six configurations. The run used rumur v2025.02.02 from Debian,
verifiers compiled with `cc -O2 -mcx16`, on 8 of the 15 processors beside eight place-and-route
runs and the netlist build (load average 10 to 12), so the times vary from run to run.

    taskset -c 7-14 make model BUILD=build
    make -C formal planted BUILD=/work/main/build/formal

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| sched | 19,086,479 | 38,498,586 | 208 s | pass |
| sched_two_frames | 2,338,146 | 4,744,590 | 105 s | pass |
| sched_core_reset | 1,307,710 | 1,778,762 | 70 s | pass |
| sched_four_frames | 2,604,852 | 3,264,651 | 151 s | pass |
| sram_credit | 31,646,336 | 170,211,328 | 84 s | pass |
| sram_credit_one_stage | 7,085,248 | 38,766,144 | 107 s | pass |

```
sched: pass, 19086479 states, 38498586 rules fired in 208s (wall 209 s)
sched_four_frames: pass, 2604852 states, 3264651 rules fired in 151s (wall 151 s)
model: all configurations pass
planted_sched: FAIL, model error: data of another frame returned as valid, 1520338 states, 2622278 rules fired in 13s
planted_sched_stage: FAIL, model error: return with no burst outstanding at the port, 25175 states, 38136 rules fired in 0s
planted_sched_room: FAIL, model error: write data queue overflow, 4500 states, 6541 rules fired in 0s
planted_sched_margin: FAIL, model error: write data queue overflow, 3999 states, 5786 rules fired in 1s
planted_sram_credit: FAIL, model error: ... write of out-of-range value into credit within rule "SRAM clock edge", 732 states, 2067 rules fired in 0s
planted: all five planted bugs found
```

The five planted bugs are the row guard removed, the epoch compare removed, the room flag a cycle
late, the margin of one beat and the credit check removed. Every configuration stays under the
limit of five minutes; `sched` took 208 s here and 137 s on a quieter machine at bb6e13e. At
bb6e13e the scheduler testbench's assertion against a push into a full write-data queue failed, as
it should, with the margin set back to 15 (`tests/unit/sched`, case `data_queue_full`); that check
was not repeated here.
