# Full-length 1080p60 run at a7bc90e

`make full-run` ran at a7bc90e, the first commit with the activity measure in the lanes, the
dispatcher, the result collector and the packetizer (format version 2), together with the second
register on the scheduler's write-data room flag and the input registers of the store and the
picture writers. The sequence (`edge_128`, frames 0, 1, 2, 1, 2, at most 128 pixels of motion a
frame) and the setup are those of `runs/full-run-38292ef.md`. Frame 0 has no reference, so it now
sends one activity record for every block. Both variants passed every check, and every vector,
activity and closing record matched the model of the same commit. The target took 10 minutes on
7 processors, beside eight place-and-route runs and CI.

```
full A: worst latency field 45191 cycles (0.502 ms), target 180000, limit 360000, worst wire time 0.512 ms
full A: summary stream at most 235528 record bytes and 287680 bytes on the wire a frame, line time 2.301 ms at 1 Gb/s
full A: summary store overwrites 0 (OVERWRITE_COUNT)
full B: worst latency field 45144 cycles (0.502 ms), target 180000, limit 360000, worst wire time 0.518 ms
full B: summary stream at most 706568 record bytes and 755112 bytes on the wire a frame, line time 6.041 ms at 1 Gb/s
full B: summary store overwrites 0 (OVERWRITE_COUNT)
full B: 52 passed, 0 failed
```

| Frame | A records | A latency (cycles) | A lanes busy | B records | B latency (cycles) | B lanes busy | B line time (ms) |
|---|---|---|---|---|---|---|---|
| 0 (no reference) | 14,720 activity | 21,228 | 5.1% | 14,720 activity | 21,228 | 5.1% | 1.098 |
| 1 | 29,440 | 45,041 | 84.7% | 88,320 | 45,144 | 84.6% | 6.041 |
| 2 | 29,440 | 45,030 | 84.7% | 88,320 | 44,975 | 84.6% | 6.040 |
| 3 | 29,440 | 45,191 | 84.6% | 88,320 | 44,853 | 84.7% | 6.040 |
| 4 | 29,440 | 45,001 | 84.7% | 88,320 | 45,032 | 84.6% | 6.040 |

Record counts leave out the closing record. A searched frame carries 14,720 activity records in both
variants, one for every block of every rung, and 235,528 bytes of records in A and 706,568 in B
(the closing record included). On the wire, with headers, preamble, FCS and gap, that is 287,680
bytes (2.30 ms at 1 Gb/s) in A and 755,112 bytes (6.04 ms) in B. The specification's figures
(235,520 and 706,560 bytes of records, about 6.0 ms in B) hold.

The lanes were busy 84.6% to 84.7% of their cycles in every searched frame, against 81.7% to 81.9% at
38292ef with 656-cycle jobs; the specification expected at most about 85.4%. The two busiest lanes
are at 97.1% and 96.9%, the least busy at 68.5%, because the dispatcher takes the lowest free lane.
The worst latency after the last active line is 0.502 ms in both variants (0.501 ms at 38292ef), far
inside the 2 ms design target and the 4 ms limit. The block-row store counted no overwrite
(`OVERWRITE_COUNT` read 0 over the register bus in both variants). In frame 0 the activity-only jobs
kept two lanes at 25.7% each, and the closing record left 0.236 ms after the last active line.

Every SRAM bank moved the same words as at 38292ef (frame 4 of variant B: 1,423,380, 1,420,335 and
1,419,965 words at the pins, 56.8% to 56.9% of 2,500,247 SRAM cycles). The coarse unit took at most
20,867 cycles for a block row after row 0 and 25,666 for row 0.

Only `edge_128` was run at full length, with one oscillator offset (50 ppm slow).
