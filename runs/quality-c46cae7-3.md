# Lower-rung search quality at c46cae7, coarse bias λ = 2, overlap candidates on the lower rungs, row-above candidates in the full step

The shared search (coarse, mid and full steps on the top rung, then the broadcast and the ±4 step on each lower rung) is compared with an independent exhaustive search of each lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). The independent search skips candidates that leave the stored picture and takes the smallest 16×16 SAD of every block. Both totals run over every clean frame that has a reference. A rung passes when the shared total is at most 3% above the independent one.

The run took 2.1 minutes on 14 processes, after the frames were checked against the SHA-256 hashes of the frozen manifest. Worst 10% gives the part of the excess SAD that falls on the worst tenth of the blocks. Border blocks are those whose true match (found by following the camera of the sequence's recipe) leaves the active picture, so that both searches can only find chance matches there, and a scene cut makes every block of its frame a border block. The last two columns split the excess between the border blocks and the others, in percent of the independent total, so they add up to the ratio minus one.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% | Border blocks | Excess on them | Excess elsewhere |
|---|---|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 1,761,527 | 1,733,047 | 1.0164 | pass | 100% | 248 of 7,200 | 1.64% | 0.00% |
| pan_slow | 2 | 2,268,828 | 2,255,265 | 1.0060 | pass | 100% | 304 of 4,080 | 0.60% | 0.00% |
| pan_slow | 3 | 831,965 | 830,546 | 1.0017 | pass | 100% | 202 of 1,840 | 0.17% | 0.00% |
| pan_fast | 1 | 3,253,743 | 2,996,810 | 1.0857 | FAIL | 100% | 578 of 7,200 | 8.57% | 0.00% |
| pan_fast | 2 | 3,253,356 | 3,142,912 | 1.0351 | FAIL | 100% | 368 of 4,080 | 3.51% | 0.00% |
| pan_fast | 3 | 1,397,016 | 1,349,249 | 1.0354 | FAIL | 100% | 244 of 1,840 | 3.54% | 0.00% |
| zoom_in | 1 | 4,402,326 | 4,088,803 | 1.0767 | FAIL | 100% | 968 of 7,200 | 7.65% | 0.02% |
| zoom_in | 2 | 3,229,816 | 2,992,354 | 1.0794 | FAIL | 100% | 608 of 4,080 | 7.92% | 0.02% |
| zoom_in | 3 | 1,945,795 | 1,844,752 | 1.0548 | FAIL | 100% | 320 of 1,840 | 5.48% | 0.00% |
| zoom_out | 1 | 2,751,639 | 2,751,026 | 1.0002 | pass | 100% | 0 of 7,200 | 0.00% | 0.02% |
| zoom_out | 2 | 1,944,024 | 1,943,321 | 1.0004 | pass | 100% | 120 of 4,080 | 0.04% | 0.00% |
| zoom_out | 3 | 1,304,131 | 1,297,619 | 1.0050 | pass | 100% | 80 of 1,840 | 0.50% | 0.00% |
| cut | 1 | 11,551,148 | 10,192,095 | 1.1333 | FAIL | 54% | 3,724 of 7,200 | 13.33% | 0.00% |
| cut | 2 | 6,825,300 | 5,933,546 | 1.1503 | FAIL | 55% | 2,133 of 4,080 | 15.03% | 0.00% |
| cut | 3 | 4,482,940 | 4,026,344 | 1.1134 | FAIL | 55% | 982 of 1,840 | 11.34% | 0.00% |
| noise | 1 | 5,002,877 | 4,993,892 | 1.0018 | pass | 100% | 248 of 7,200 | 0.18% | 0.00% |
| noise | 2 | 1,774,357 | 1,771,965 | 1.0013 | pass | 100% | 186 of 4,080 | 0.13% | 0.00% |
| noise | 3 | 1,453,162 | 1,453,162 | 1.0000 | pass | 0% | 124 of 1,840 | 0.00% | 0.00% |
| still | 1 | 0 | 0 | 1.0000 | pass | 0% | 0 of 7,200 | - | - |
| still | 2 | 0 | 0 | 1.0000 | pass | 0% | 120 of 4,080 | - | - |
| still | 3 | 0 | 0 | 1.0000 | pass | 0% | 80 of 1,840 | - | - |
| flat | 1 | 137,955 | 118,546 | 1.1637 | FAIL | 100% | 124 of 7,200 | 0.00% | 16.37% |
| flat | 2 | 227,564 | 222,586 | 1.0224 | pass | 100% | 212 of 4,080 | 0.27% | 1.97% |
| flat | 3 | 57,951 | 56,297 | 1.0294 | pass | 100% | 141 of 1,840 | 0.00% | 2.94% |
| edge_128 | 1 | 6,012,729 | 5,330,580 | 1.1280 | FAIL | 90% | 1,428 of 7,200 | 12.09% | 0.70% |
| edge_128 | 2 | 2,318,223 | 1,932,646 | 1.1995 | FAIL | 95% | 832 of 4,080 | 16.64% | 3.31% |
| edge_128 | 3 | 2,467,546 | 2,287,321 | 1.0788 | FAIL | 92% | 434 of 1,840 | 7.49% | 0.39% |

Extra single candidates that were evaluated after duplicates were skipped:

| Rung | Jobs | Mean a job | Jobs with one or more | Most in one frame |
|---|---|---|---|---|
| 0 | 146,880 | 0.309 | 12.9% | 23,474 |
| 1 | 64,800 | 0.290 | 11.6% | 10,226 |
| 2 | 36,720 | 0.279 | 11.1% | 5,591 |
| 3 | 16,560 | 0.385 | 11.9% | 3,397 |

The model is the one of b745f36, and the later commits up to c46cae7 changed no file of the model or the test sets. The quality tool was run as

```
cd model
PYTHONPATH=. /usr/bin/python3 tools/quality.py --build ../build/quality --coarse-bias 2 --overlap-centres --neighbour-candidates --attempt 3
```

## Change

This run keeps attempt 2 (coarse bias λ = 2 and the covered top blocks as lower-rung candidates) and adds three single candidates to every full job from block row 1 on. They are the final full-step vectors of the blocks above left, above and above right, where those exist. They are clamped, skipped and keyed as the extra candidates of attempt 2, in that order after the 81. Until now the full step could only search ±4 around twice the mid vector, so a block whose coarse vector was a chance match kept a wrong top vector even when the blocks above had found the motion, and every lower-rung block fed from it inherited the error.

## Result

The same 14 of the 27 rungs pass as with attempt 2. edge_128 gains most (rung 2 from 1.2569 to 1.1995), and flat rung 1 drops from 1.1755 to 1.1637. Four rungs get slightly worse than with attempt 2: pan_slow rung 1 (by 0.0001), pan_fast rung 3 (1.0349 to 1.0354), zoom_in rung 3 (1.0543 to 1.0548) and flat rung 2 (1.0177 to 1.0224). The extra candidates can only lower the SAD of a top block, and a vector that fits the 16×16 top block better can fit the larger lower-rung block that takes it worse. Against the current rule, cut rung 1 (1.1225 to 1.1333) and edge_128 rung 1 (1.1163 to 1.1280) are still worse. Passing figures are in bold.

| Sequence | Rung | Current rule | Attempt 2 | Attempt 3 |
|---|---|---|---|---|
| pan_slow | 1 | 2.2155 | **1.0163** | **1.0164** |
| pan_slow | 2 | 1.6251 | **1.0060** | **1.0060** |
| pan_slow | 3 | 1.8304 | **1.0017** | **1.0017** |
| pan_fast | 1 | 1.2108 | 1.0859 | 1.0857 |
| pan_fast | 2 | 1.1949 | 1.0353 | 1.0351 |
| pan_fast | 3 | 1.2248 | 1.0349 | 1.0354 |
| zoom_in | 1 | 1.2230 | 1.0780 | 1.0767 |
| zoom_in | 2 | 1.3608 | 1.0818 | 1.0794 |
| zoom_in | 3 | 1.2872 | 1.0543 | 1.0548 |
| zoom_out | 1 | 1.3604 | **1.0006** | **1.0002** |
| zoom_out | 2 | 1.4898 | **1.0010** | **1.0004** |
| zoom_out | 3 | 1.3397 | **1.0050** | **1.0050** |
| cut | 1 | 1.1225 | 1.1351 | 1.1333 |
| cut | 2 | 1.3061 | 1.1518 | 1.1503 |
| cut | 3 | 1.1847 | 1.1140 | 1.1134 |
| noise | 1 | 1.3242 | **1.0019** | **1.0018** |
| noise | 2 | 2.0476 | **1.0013** | **1.0013** |
| noise | 3 | 1.5652 | **1.0000** | **1.0000** |
| still | 1 | **1.0000** | **1.0000** | **1.0000** |
| still | 2 | **1.0000** | **1.0000** | **1.0000** |
| still | 3 | **1.0000** | **1.0000** | **1.0000** |
| flat | 1 | 1.7885 | 1.1755 | 1.1637 |
| flat | 2 | 1.3274 | **1.0177** | **1.0224** |
| flat | 3 | 1.5348 | **1.0294** | **1.0294** |
| edge_128 | 1 | 1.1163 | 1.1511 | 1.1280 |
| edge_128 | 2 | 1.3896 | 1.2569 | 1.1995 |
| edge_128 | 3 | 1.1201 | 1.0946 | 1.0788 |

## What still misses

The causes are those of attempt 2. pan_fast, zoom_in and cut carry 3.5% to 15.0% on their border blocks and at most 0.02% elsewhere, so they cannot meet the target by nature of the comparison. edge_128 now carries only 0.4% to 3.3% outside its border blocks, and 7.5% to 16.6% on them. flat rung 1 still carries 16.4% outside the border blocks, on object edges that no top block sees.

## Hardware cost

| Item | Attempt 2 | Attempt 3 |
|---|---|---|
| Full job | 656 cycles | 688 cycles |
| Lane cycles a frame | 11.24 M of 15.0 M (74.9%) | 11.50 M (76.7%) |
| Window reads a frame, mean over the set | 4.43 M words | 4.62 M words |
| Window reads, cut frame 1 | 5.81 M words (111% of the budget) | 7.68 M words, 1,843 MB/s (146%) |

The full step takes 0.31 extra candidates a job on average, but 23,474 in cut frame 1 (second table above), each a 16×16 block of 80 words. The three blocks of a full job fit in the lane buffer that attempt 2 already doubles. The dispatcher keeps the final full-step vectors of the previous block row (120 vectors), and a full job of block (c, r) can only start once the full job of block (c + 1, r − 1) has finished.

## Not checked

As for attempt 2, only the model was run, and the costs above are derived and not synthesized or simulated. The wait of a full job for the row above was not simulated. The coarse unit delivers a block at least one block row (20,280 cycles) after the block above it, so the wait is expected to be rare.

## Per frame

| Sequence | Frame | Rung | Shared | Independent | Ratio |
|---|---|---|---|---|---|
| pan_slow | 1 | 1 | 211,178 | 198,076 | 1.0661 |
| pan_slow | 2 | 1 | 1,550,349 | 1,534,971 | 1.0100 |
| pan_slow | 1 | 2 | 1,139,009 | 1,133,342 | 1.0050 |
| pan_slow | 2 | 2 | 1,129,819 | 1,121,923 | 1.0070 |
| pan_slow | 1 | 3 | 134,272 | 133,883 | 1.0029 |
| pan_slow | 2 | 3 | 697,693 | 696,663 | 1.0015 |
| pan_fast | 1 | 1 | 1,646,718 | 1,508,645 | 1.0915 |
| pan_fast | 2 | 1 | 1,607,025 | 1,488,165 | 1.0799 |
| pan_fast | 1 | 2 | 1,634,747 | 1,582,120 | 1.0333 |
| pan_fast | 2 | 2 | 1,618,609 | 1,560,792 | 1.0370 |
| pan_fast | 1 | 3 | 690,869 | 668,909 | 1.0328 |
| pan_fast | 2 | 3 | 706,147 | 680,340 | 1.0379 |
| zoom_in | 1 | 1 | 2,140,571 | 1,978,904 | 1.0817 |
| zoom_in | 2 | 1 | 2,261,755 | 2,109,899 | 1.0720 |
| zoom_in | 1 | 2 | 1,563,120 | 1,451,519 | 1.0769 |
| zoom_in | 2 | 2 | 1,666,696 | 1,540,835 | 1.0817 |
| zoom_in | 1 | 3 | 953,136 | 900,252 | 1.0587 |
| zoom_in | 2 | 3 | 992,659 | 944,500 | 1.0510 |
| zoom_out | 1 | 1 | 1,400,791 | 1,400,757 | 1.0000 |
| zoom_out | 2 | 1 | 1,350,848 | 1,350,269 | 1.0004 |
| zoom_out | 1 | 2 | 982,426 | 982,215 | 1.0002 |
| zoom_out | 2 | 2 | 961,598 | 961,106 | 1.0005 |
| zoom_out | 1 | 3 | 656,243 | 655,682 | 1.0009 |
| zoom_out | 2 | 3 | 647,888 | 641,937 | 1.0093 |
| cut | 1 | 1 | 9,964,004 | 8,622,796 | 1.1555 |
| cut | 2 | 1 | 1,587,144 | 1,569,299 | 1.0114 |
| cut | 1 | 2 | 6,644,079 | 5,764,323 | 1.1526 |
| cut | 2 | 2 | 181,221 | 169,223 | 1.0709 |
| cut | 1 | 3 | 3,789,376 | 3,335,298 | 1.1361 |
| cut | 2 | 3 | 693,564 | 691,046 | 1.0036 |
| noise | 1 | 1 | 2,502,041 | 2,497,183 | 1.0019 |
| noise | 2 | 1 | 2,500,836 | 2,496,709 | 1.0017 |
| noise | 1 | 2 | 884,594 | 883,295 | 1.0015 |
| noise | 2 | 2 | 889,763 | 888,670 | 1.0012 |
| noise | 1 | 3 | 728,816 | 728,816 | 1.0000 |
| noise | 2 | 3 | 724,346 | 724,346 | 1.0000 |
| still | 1 | 1 | 0 | 0 | 1.0000 |
| still | 2 | 1 | 0 | 0 | 1.0000 |
| still | 1 | 2 | 0 | 0 | 1.0000 |
| still | 2 | 2 | 0 | 0 | 1.0000 |
| still | 1 | 3 | 0 | 0 | 1.0000 |
| still | 2 | 3 | 0 | 0 | 1.0000 |
| flat | 1 | 1 | 0 | 0 | 1.0000 |
| flat | 2 | 1 | 137,955 | 118,546 | 1.1637 |
| flat | 1 | 2 | 0 | 0 | 1.0000 |
| flat | 2 | 2 | 227,564 | 222,586 | 1.0224 |
| flat | 1 | 3 | 0 | 0 | 1.0000 |
| flat | 2 | 3 | 57,951 | 56,297 | 1.0294 |
| edge_128 | 1 | 1 | 2,913,085 | 2,631,949 | 1.1068 |
| edge_128 | 2 | 1 | 3,099,644 | 2,698,631 | 1.1486 |
| edge_128 | 1 | 2 | 1,160,332 | 956,812 | 1.2127 |
| edge_128 | 2 | 2 | 1,157,891 | 975,834 | 1.1866 |
| edge_128 | 1 | 3 | 1,249,874 | 1,153,011 | 1.0840 |
| edge_128 | 2 | 3 | 1,217,672 | 1,134,310 | 1.0735 |
