# Lower-rung search quality at 5f0258f, coarse bias λ = 2, overlap candidates on the lower rungs

The shared search (coarse, mid and full steps on the top rung, then the broadcast and the ±4 step on each lower rung) is compared with an independent exhaustive search of each lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). The independent search skips candidates that leave the stored picture and takes the smallest 16×16 SAD of every block. Both totals run over every clean frame that has a reference. A rung passes when the shared total is at most 3% above the independent one.

The run took 2.5 minutes on 14 processes, after the frames were checked against the SHA-256 hashes of the frozen manifest. Worst 10% gives the part of the excess SAD that falls on the worst tenth of the blocks. Border blocks are those whose true match (found by following the camera of the sequence's recipe) leaves the active picture, so that both searches can only find chance matches there, and a scene cut makes every block of its frame a border block. The last two columns split the excess between the border blocks and the others, in percent of the independent total, so they add up to the ratio minus one.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% | Border blocks | Excess on them | Excess elsewhere |
|---|---|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 1,761,240 | 1,733,047 | 1.0163 | pass | 100% | 248 of 7,200 | 1.63% | 0.00% |
| pan_slow | 2 | 2,268,866 | 2,255,265 | 1.0060 | pass | 100% | 304 of 4,080 | 0.60% | 0.01% |
| pan_slow | 3 | 831,965 | 830,546 | 1.0017 | pass | 100% | 202 of 1,840 | 0.17% | 0.00% |
| pan_fast | 1 | 3,254,289 | 2,996,810 | 1.0859 | FAIL | 100% | 578 of 7,200 | 8.59% | 0.00% |
| pan_fast | 2 | 3,253,929 | 3,142,912 | 1.0353 | FAIL | 100% | 368 of 4,080 | 3.52% | 0.01% |
| pan_fast | 3 | 1,396,337 | 1,349,249 | 1.0349 | FAIL | 100% | 244 of 1,840 | 3.49% | 0.00% |
| zoom_in | 1 | 4,407,788 | 4,088,803 | 1.0780 | FAIL | 100% | 968 of 7,200 | 7.59% | 0.21% |
| zoom_in | 2 | 3,237,126 | 2,992,354 | 1.0818 | FAIL | 100% | 608 of 4,080 | 7.83% | 0.35% |
| zoom_in | 3 | 1,944,859 | 1,844,752 | 1.0543 | FAIL | 100% | 320 of 1,840 | 5.43% | 0.00% |
| zoom_out | 1 | 2,752,672 | 2,751,026 | 1.0006 | pass | 100% | 0 of 7,200 | 0.00% | 0.06% |
| zoom_out | 2 | 1,945,230 | 1,943,321 | 1.0010 | pass | 100% | 120 of 4,080 | 0.04% | 0.06% |
| zoom_out | 3 | 1,304,131 | 1,297,619 | 1.0050 | pass | 100% | 80 of 1,840 | 0.50% | 0.00% |
| cut | 1 | 11,568,950 | 10,192,095 | 1.1351 | FAIL | 54% | 3,724 of 7,200 | 13.51% | 0.00% |
| cut | 2 | 6,834,198 | 5,933,546 | 1.1518 | FAIL | 55% | 2,133 of 4,080 | 15.18% | 0.00% |
| cut | 3 | 4,485,295 | 4,026,344 | 1.1140 | FAIL | 55% | 982 of 1,840 | 11.40% | 0.00% |
| noise | 1 | 5,003,261 | 4,993,892 | 1.0019 | pass | 100% | 248 of 7,200 | 0.18% | 0.01% |
| noise | 2 | 1,774,357 | 1,771,965 | 1.0013 | pass | 100% | 186 of 4,080 | 0.13% | 0.00% |
| noise | 3 | 1,453,162 | 1,453,162 | 1.0000 | pass | 0% | 124 of 1,840 | 0.00% | 0.00% |
| still | 1 | 0 | 0 | 1.0000 | pass | 0% | 0 of 7,200 | - | - |
| still | 2 | 0 | 0 | 1.0000 | pass | 0% | 120 of 4,080 | - | - |
| still | 3 | 0 | 0 | 1.0000 | pass | 0% | 80 of 1,840 | - | - |
| flat | 1 | 139,347 | 118,546 | 1.1755 | FAIL | 100% | 124 of 7,200 | 0.00% | 17.55% |
| flat | 2 | 226,518 | 222,586 | 1.0177 | pass | 100% | 212 of 4,080 | 0.00% | 1.77% |
| flat | 3 | 57,951 | 56,297 | 1.0294 | pass | 100% | 141 of 1,840 | 0.00% | 2.94% |
| edge_128 | 1 | 6,136,277 | 5,330,580 | 1.1511 | FAIL | 89% | 1,428 of 7,200 | 12.14% | 2.97% |
| edge_128 | 2 | 2,429,228 | 1,932,646 | 1.2569 | FAIL | 94% | 832 of 4,080 | 16.66% | 9.03% |
| edge_128 | 3 | 2,503,675 | 2,287,321 | 1.0946 | FAIL | 91% | 434 of 1,840 | 7.52% | 1.94% |

Extra single candidates that were evaluated after duplicates were skipped:

| Rung | Jobs | Mean a job | Jobs with one or more | Most in one frame |
|---|---|---|---|---|
| 1 | 64,800 | 0.315 | 13.2% | 10,256 |
| 2 | 36,720 | 0.304 | 12.7% | 5,608 |
| 3 | 16,560 | 0.417 | 13.7% | 3,418 |

The model is the one of b745f36, and the later commits up to 5f0258f changed no file of the model or the test sets. The quality tool was run as

```
cd model
PYTHONPATH=. /usr/bin/python3 tools/quality.py --build ../build/quality --coarse-bias 2 --overlap-centres --attempt 2
```

## Change

This run keeps the coarse bias λ = 2 of attempt 1 and adds single candidates to every lower-rung job. They are the scaled full-step vectors of the other top-rung blocks that the rung block covers. A 720p block covers 24×24 top pixels and a 540p block 32×32, which is always 2×2 top blocks, one of them the broadcast source, so up to three vectors are added. A 360p block covers 48×48 pixels, which is 3×3 top blocks around its source, and only the four corner blocks are taken to keep a job at four extra candidates. Each vector is clamped per component so that its reference block lies inside the picture, and it is skipped when it falls in the ±4 square or repeats an earlier one. The key is the one of the square, with the extra candidates after the 81 in the raster order of their top blocks.

The change is aimed at the second cause of the record at 9f12598. A lower-rung block that spans several top blocks took the vector of one of them, so a wrong or unrepresentative source vector could not be outvoted by its neighbours.

## Result

14 of the 27 rungs are within 3%. Attempt 2 adds pan_slow rungs 1 and 2, noise rung 2 and flat rungs 2 and 3 to the rungs that pass with attempt 1, and it makes no rung worse than attempt 1. Against the current rule, cut rung 1 (1.1225 to 1.1351) and edge_128 rung 1 (1.1163 to 1.1511) are still worse, because of the bias. Passing figures are in bold.

| Sequence | Rung | Current rule | Attempt 1 | Attempt 2 |
|---|---|---|---|---|
| pan_slow | 1 | 2.2155 | 1.0971 | **1.0163** |
| pan_slow | 2 | 1.6251 | 1.0510 | **1.0060** |
| pan_slow | 3 | 1.8304 | **1.0259** | **1.0017** |
| pan_fast | 1 | 1.2108 | 1.1278 | 1.0859 |
| pan_fast | 2 | 1.1949 | 1.0791 | 1.0353 |
| pan_fast | 3 | 1.2248 | 1.0828 | 1.0349 |
| zoom_in | 1 | 1.2230 | 1.1472 | 1.0780 |
| zoom_in | 2 | 1.3608 | 1.1715 | 1.0818 |
| zoom_in | 3 | 1.2872 | 1.1266 | 1.0543 |
| zoom_out | 1 | 1.3604 | **1.0216** | **1.0006** |
| zoom_out | 2 | 1.4898 | **1.0296** | **1.0010** |
| zoom_out | 3 | 1.3397 | **1.0104** | **1.0050** |
| cut | 1 | 1.1225 | 1.1797 | 1.1351 |
| cut | 2 | 1.3061 | 1.3049 | 1.1518 |
| cut | 3 | 1.1847 | 1.1878 | 1.1140 |
| noise | 1 | 1.3242 | **1.0239** | **1.0019** |
| noise | 2 | 2.0476 | 1.0903 | **1.0013** |
| noise | 3 | 1.5652 | **1.0257** | **1.0000** |
| still | 1 | **1.0000** | **1.0000** | **1.0000** |
| still | 2 | **1.0000** | **1.0000** | **1.0000** |
| still | 3 | **1.0000** | **1.0000** | **1.0000** |
| flat | 1 | 1.7885 | 1.7886 | 1.1755 |
| flat | 2 | 1.3274 | 1.4282 | **1.0177** |
| flat | 3 | 1.5348 | 1.5348 | **1.0294** |
| edge_128 | 1 | 1.1163 | 1.2621 | 1.1511 |
| edge_128 | 2 | 1.3896 | 1.5251 | 1.2569 |
| edge_128 | 3 | 1.1201 | 1.2042 | 1.0946 |

## What still misses

On pan_fast, zoom_in and cut, at most 0.35% of the excess falls outside the border blocks, and the border blocks alone carry 3.5% to 15.2%. These three sequences cannot meet the target by nature of the comparison. A border block has no true match inside the picture, so both searches only find chance matches, and the independent search takes the best of up to 29,241 candidates at 720p against 81 to 85 for the shared search. pan_fast moves by (−57, 31) and (−63, 29), so a strip along two sides of every frame has left the picture. zoom_in grows the scale of its camera by 5% a frame, so each frame shows a wider field and its edges come from outside the reference. cut frame 1 shows a new scene, and every block of it is a border block.

edge_128 carries 7.5% to 16.7% on its border blocks, because its pans of 128 pixels take a fifth of each picture out, and a further 1.9% to 9.0% elsewhere. The latter is the loss from the bias that attempt 1 introduced on this sequence, which the extra candidates recover only in part.

flat rung 1 carries 17.6% outside the border blocks. Fifteen 720p blocks on the edges of two dark objects in frame 2 carry 99% of it, and four of them along one vertical edge carry two thirds. One of these, block (64, 17), straddles an object edge at top x = 1552, which is exactly the boundary between top columns 96 (all grey) and 97 (all dark). Both top blocks are flat, every vector inside the flat areas has SAD 0 there, and they report (0, −4) and (12, −4) instead of the motion (9, −5). Scaled, these are (0, −3) and (8, −3), and the 720p block ends at (4, −3) with SAD 3,626 where the independent search finds 16. The motion of such an edge is only visible on the lower rung, so no rule that takes its candidates from top-rung vectors finds it.

## Hardware cost

| Item | Current rule | Attempt 2 |
|---|---|---|
| Lower-rung job | 656 cycles (41 pairs) | 688 cycles (43 pairs) |
| Lane cycles a frame | 11.03 M of 15.0 M (73.5%) | 11.24 M (74.9%) |
| Window reads a frame, mean over the set | 4.26 M words | 4.43 M words |
| Window reads, cut frame 1 | 4.26 M words | 5.81 M words, 1,393 MB/s (111% of 1.26 GB/s) |
| Lane buffer | two banks of 512 × 64 bits | about twice as deep |

The lane figures assume that every lower-rung job runs its two extra pairs, 6,560 jobs of 688 cycles.

Every extra candidate that is evaluated needs its own 16×16 reference block, which is 16 rows of 5 words (80 words) on top of the 168 words of the window. The run counts them (second table above). On average a job takes 0.30 to 0.42 of them, about 2,100 a frame or 171,000 words. A picture with no usable motion makes nearly every job take all of them. Cut frame 1 takes 19,282, which adds 1.54 M words and takes the frame above the SRAM budget. Outside the cut, the most is 4,534 in edge_128 frame 1, which adds 363,000 words and puts that frame at 88% of the budget. The scheduler also sees up to four more requests a job, and a lane keeps only one request outstanding, so the fetch of the next job takes longer.

The lane keeps its two windows and two current blocks in two banks of 512 × 64 bits (me_lane.sv), with 224 entries free. One extra block takes 64 entries at four beats a row, so four blocks for each of the two job slots need 512 entries and each bank doubles to 1,024 × 64 bits. If a bank of that size takes 4 EBR, the ten lanes need 40 EBR more than the 193 of 208 planned, which the device does not have.

In dispatch, a lower-rung job carries up to four more vectors, and the dispatcher reads up to five top vectors for it. A lower-rung block row also becomes ready only when every top block row that it covers has finished its full steps. For every even 720p row and every 360p row but the last this is one top block row (21,333 core cycles) later than now, and the time that the store holds those rows for their jobs shrinks by the same amount.

## Not checked

The rule was only run in the model. The lane and scheduler figures above are derived from the specification and from the present RTL as read, and no synthesis or schedule simulation was run for them. Whether the store still holds the later 720p and 360p rows long enough was not simulated.

## Per frame

| Sequence | Frame | Rung | Shared | Independent | Ratio |
|---|---|---|---|---|---|
| pan_slow | 1 | 1 | 210,891 | 198,076 | 1.0647 |
| pan_slow | 2 | 1 | 1,550,349 | 1,534,971 | 1.0100 |
| pan_slow | 1 | 2 | 1,138,909 | 1,133,342 | 1.0049 |
| pan_slow | 2 | 2 | 1,129,957 | 1,121,923 | 1.0072 |
| pan_slow | 1 | 3 | 134,272 | 133,883 | 1.0029 |
| pan_slow | 2 | 3 | 697,693 | 696,663 | 1.0015 |
| pan_fast | 1 | 1 | 1,647,032 | 1,508,645 | 1.0917 |
| pan_fast | 2 | 1 | 1,607,257 | 1,488,165 | 1.0800 |
| pan_fast | 1 | 2 | 1,635,313 | 1,582,120 | 1.0336 |
| pan_fast | 2 | 2 | 1,618,616 | 1,560,792 | 1.0370 |
| pan_fast | 1 | 3 | 690,869 | 668,909 | 1.0328 |
| pan_fast | 2 | 3 | 705,468 | 680,340 | 1.0369 |
| zoom_in | 1 | 1 | 2,142,337 | 1,978,904 | 1.0826 |
| zoom_in | 2 | 1 | 2,265,451 | 2,109,899 | 1.0737 |
| zoom_in | 1 | 2 | 1,569,065 | 1,451,519 | 1.0810 |
| zoom_in | 2 | 2 | 1,668,061 | 1,540,835 | 1.0826 |
| zoom_in | 1 | 3 | 952,991 | 900,252 | 1.0586 |
| zoom_in | 2 | 3 | 991,868 | 944,500 | 1.0502 |
| zoom_out | 1 | 1 | 1,401,555 | 1,400,757 | 1.0006 |
| zoom_out | 2 | 1 | 1,351,117 | 1,350,269 | 1.0006 |
| zoom_out | 1 | 2 | 982,743 | 982,215 | 1.0005 |
| zoom_out | 2 | 2 | 962,487 | 961,106 | 1.0014 |
| zoom_out | 1 | 3 | 656,243 | 655,682 | 1.0009 |
| zoom_out | 2 | 3 | 647,888 | 641,937 | 1.0093 |
| cut | 1 | 1 | 9,981,806 | 8,622,796 | 1.1576 |
| cut | 2 | 1 | 1,587,144 | 1,569,299 | 1.0114 |
| cut | 1 | 2 | 6,652,977 | 5,764,323 | 1.1542 |
| cut | 2 | 2 | 181,221 | 169,223 | 1.0709 |
| cut | 1 | 3 | 3,791,731 | 3,335,298 | 1.1368 |
| cut | 2 | 3 | 693,564 | 691,046 | 1.0036 |
| noise | 1 | 1 | 2,502,097 | 2,497,183 | 1.0020 |
| noise | 2 | 1 | 2,501,164 | 2,496,709 | 1.0018 |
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
| flat | 2 | 1 | 139,347 | 118,546 | 1.1755 |
| flat | 1 | 2 | 0 | 0 | 1.0000 |
| flat | 2 | 2 | 226,518 | 222,586 | 1.0177 |
| flat | 1 | 3 | 0 | 0 | 1.0000 |
| flat | 2 | 3 | 57,951 | 56,297 | 1.0294 |
| edge_128 | 1 | 1 | 2,976,143 | 2,631,949 | 1.1308 |
| edge_128 | 2 | 1 | 3,160,134 | 2,698,631 | 1.1710 |
| edge_128 | 1 | 2 | 1,220,174 | 956,812 | 1.2752 |
| edge_128 | 2 | 2 | 1,209,054 | 975,834 | 1.2390 |
| edge_128 | 1 | 3 | 1,267,819 | 1,153,011 | 1.0996 |
| edge_128 | 2 | 3 | 1,235,856 | 1,134,310 | 1.0895 |
