# Lower-rung search quality at 5f0258f, coarse bias λ = 2

The shared search (coarse, mid and full steps on the top rung, then the broadcast and the ±4 step on each lower rung) is compared with an independent exhaustive search of each lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). The independent search skips candidates that leave the stored picture and takes the smallest 16×16 SAD of every block. Both totals run over every clean frame that has a reference. A rung passes when the shared total is at most 3% above the independent one.

The run took 1.9 minutes on 14 processes, after the frames were checked against the SHA-256 hashes of the frozen manifest. Worst 10% gives the part of the excess SAD that falls on the worst tenth of the blocks. Border blocks are those whose true match (found by following the camera of the sequence's recipe) leaves the active picture, so that both searches can only find chance matches there, and a scene cut makes every block of its frame a border block. The last two columns split the excess between the border blocks and the others, in percent of the independent total, so they add up to the ratio minus one.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% | Border blocks | Excess on them | Excess elsewhere |
|---|---|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 1,901,330 | 1,733,047 | 1.0971 | FAIL | 100% | 248 of 7,200 | 2.86% | 6.85% |
| pan_slow | 2 | 2,370,373 | 2,255,265 | 1.0510 | FAIL | 100% | 304 of 4,080 | 2.89% | 2.21% |
| pan_slow | 3 | 852,030 | 830,546 | 1.0259 | pass | 100% | 202 of 1,840 | 1.04% | 1.55% |
| pan_fast | 1 | 3,379,672 | 2,996,810 | 1.1278 | FAIL | 100% | 578 of 7,200 | 11.08% | 1.69% |
| pan_fast | 2 | 3,391,461 | 3,142,912 | 1.0791 | FAIL | 100% | 368 of 4,080 | 7.33% | 0.58% |
| pan_fast | 3 | 1,461,008 | 1,349,249 | 1.0828 | FAIL | 100% | 244 of 1,840 | 6.94% | 1.34% |
| zoom_in | 1 | 4,690,586 | 4,088,803 | 1.1472 | FAIL | 100% | 968 of 7,200 | 11.84% | 2.88% |
| zoom_in | 2 | 3,505,464 | 2,992,354 | 1.1715 | FAIL | 100% | 608 of 4,080 | 14.24% | 2.91% |
| zoom_in | 3 | 2,078,366 | 1,844,752 | 1.1266 | FAIL | 100% | 320 of 1,840 | 10.45% | 2.22% |
| zoom_out | 1 | 2,810,411 | 2,751,026 | 1.0216 | pass | 100% | 0 of 7,200 | 0.00% | 2.16% |
| zoom_out | 2 | 2,000,870 | 1,943,321 | 1.0296 | pass | 100% | 120 of 4,080 | 1.35% | 1.61% |
| zoom_out | 3 | 1,311,118 | 1,297,619 | 1.0104 | pass | 100% | 80 of 1,840 | 0.59% | 0.45% |
| cut | 1 | 12,024,111 | 10,192,095 | 1.1797 | FAIL | 54% | 3,724 of 7,200 | 17.97% | 0.00% |
| cut | 2 | 7,742,451 | 5,933,546 | 1.3049 | FAIL | 53% | 2,133 of 4,080 | 30.49% | 0.00% |
| cut | 3 | 4,782,313 | 4,026,344 | 1.1878 | FAIL | 53% | 982 of 1,840 | 18.78% | 0.00% |
| noise | 1 | 5,113,282 | 4,993,892 | 1.0239 | pass | 100% | 248 of 7,200 | 0.66% | 1.73% |
| noise | 2 | 1,931,897 | 1,771,965 | 1.0903 | FAIL | 100% | 186 of 4,080 | 3.40% | 5.62% |
| noise | 3 | 1,490,579 | 1,453,162 | 1.0257 | pass | 100% | 124 of 1,840 | 0.24% | 2.34% |
| still | 1 | 0 | 0 | 1.0000 | pass | 0% | 0 of 7,200 | - | - |
| still | 2 | 0 | 0 | 1.0000 | pass | 0% | 120 of 4,080 | - | - |
| still | 3 | 0 | 0 | 1.0000 | pass | 0% | 80 of 1,840 | - | - |
| flat | 1 | 212,028 | 118,546 | 1.7886 | FAIL | 100% | 124 of 7,200 | 2.78% | 76.08% |
| flat | 2 | 317,891 | 222,586 | 1.4282 | FAIL | 100% | 212 of 4,080 | 0.00% | 42.81% |
| flat | 3 | 86,403 | 56,297 | 1.5348 | FAIL | 100% | 141 of 1,840 | 1.22% | 52.25% |
| edge_128 | 1 | 6,727,617 | 5,330,580 | 1.2621 | FAIL | 84% | 1,428 of 7,200 | 16.08% | 10.13% |
| edge_128 | 2 | 2,947,509 | 1,932,646 | 1.5251 | FAIL | 87% | 832 of 4,080 | 32.29% | 20.22% |
| edge_128 | 3 | 2,754,385 | 2,287,321 | 1.2042 | FAIL | 86% | 434 of 1,840 | 11.44% | 8.98% |

The model is the one of b745f36, and the later commits up to 5f0258f changed no file of the model or the test sets. The quality tool was run as

```
cd model
PYTHONPATH=. /usr/bin/python3 tools/quality.py --build ../build/quality --coarse-bias 2 --attempt 1
```

## Change

The coarse cost becomes SAD + λ·(|dx − px| + |dy − py|) in L2 pixels, where p is the coarse vector of the block above, or (0, 0) on block row 0. The key goes on with the distance and the raster index as before, and the coarse SAD that the unit reports is still the plain SAD. The record at 9f12598 traced most of the loss to 4×4 L2 blocks whose chance match far away in the ±32 range is as good as the true match. A bias that grows with the distance from the predictor makes such a match pay for its distance, while the true match of a smooth motion lies near the predictor.

In the coarse unit the change is one adder per candidate of the 5×5 tile, 25 adders of 13 bits (λ·distance reaches 256 at λ = 2), in front of the compare. The distance is already computed for the tie key, and the SAD of the winner is its cost minus λ times its distance. The lanes, the scheduler and the SRAM traffic do not change. This change was not synthesized.

## Choice of λ

λ was derived from the SAD statistics of pans whose true motion is known from the frozen recipe, with `model/tools/coarse_bias.py`, and not swept. The tool gave these lines among others:

```
pan_slow frame 1: L2 motion (1.5, -0.75)
  chance winners: 888 of 5100 blocks
  median distance 25, bias needed to beat them with the predictor on the motion: p10   0.07 p25   0.13 p50   0.30 p75   0.62 p90   1.28
  share removed by bias 1, 2, 3, 4: 87.4%, 94.0%, 96.5%, 97.6%
pan_fast frame 1: L2 motion (-14.25, 7.75)
  bias allowed with a zero predictor, true match 22 away: p10   1.25 p25   2.16 p50   3.58 p75   6.14 p90  10.75
  SAD increase a pixel of error on textured blocks: median 65.0 at 1 pixel, 14.4 over the range
edge_128 frame 1: L2 motion (32.0, -32.0)
  bias allowed with a zero predictor, true match 64 away: p10   1.07 p25   1.33 p50   1.74 p75   2.53 p90   3.89
```

The lower bound comes from the chance winners. These are the blocks whose plain winner lies more than 2 L2 pixels from the best integer candidate around the motion, which is farther than the mid and full steps can correct. With the predictor on the motion, such a winner loses once λ exceeds its SAD gain divided by its distance. On pan_slow, pan_fast and noise this figure has a median of 0.2 to 0.3 and a 90th percentile of 1.0 to 1.8.

The upper bound comes from new motion far from the predictor, as on block row 0 of a fast pan. The true match still wins while λ stays below its SAD margin over every closer candidate divided by the difference in distance. That allows 1.25 at the 10th percentile and 3.58 at the median on pan_fast, whose motion is 22 L2 pixels from zero, but only 1.07 and 1.74 on edge_128, whose motion is 64 pixels away.

The SAD slope around the true match of textured blocks on the three pans (54 to 65 a pixel next to the match, about 14 a pixel over the whole range) lies far above both bounds. A bias of that size would hold every block within a few pixels of its predictor, so it was not used.

Two values were run, both integers that need no multiplier. λ = 1 removes 84% to 90% of the chance winners and stays below the 10th percentile of the allowed bias on both fast pans. λ = 2 removes 91% to 97% and stays below the median allowed bias of pan_fast, but not that of edge_128. The table above is λ = 2, and the λ = 1 run follows below.

## Result

λ = 2 brings 9 of the 27 rungs within 3%, against 3 (still) with the current rule. λ = 1 lowers most ratios too, but only still passes. Passing figures are in bold.

| Sequence | Rung | Current rule | λ = 1 | λ = 2 |
|---|---|---|---|---|
| pan_slow | 1 | 2.2155 | 1.1865 | 1.0971 |
| pan_slow | 2 | 1.6251 | 1.1045 | 1.0510 |
| pan_slow | 3 | 1.8304 | 1.1083 | **1.0259** |
| pan_fast | 1 | 1.2108 | 1.1035 | 1.1278 |
| pan_fast | 2 | 1.1949 | 1.0749 | 1.0791 |
| pan_fast | 3 | 1.2248 | 1.0824 | 1.0828 |
| zoom_in | 1 | 1.2230 | 1.1229 | 1.1472 |
| zoom_in | 2 | 1.3608 | 1.1667 | 1.1715 |
| zoom_in | 3 | 1.2872 | 1.1234 | 1.1266 |
| zoom_out | 1 | 1.3604 | 1.0455 | **1.0216** |
| zoom_out | 2 | 1.4898 | 1.0705 | **1.0296** |
| zoom_out | 3 | 1.3397 | 1.0372 | **1.0104** |
| cut | 1 | 1.1225 | 1.1489 | 1.1797 |
| cut | 2 | 1.3061 | 1.2821 | 1.3049 |
| cut | 3 | 1.1847 | 1.1806 | 1.1878 |
| noise | 1 | 1.3242 | 1.0494 | **1.0239** |
| noise | 2 | 2.0476 | 1.1803 | 1.0903 |
| noise | 3 | 1.5652 | 1.0701 | **1.0257** |
| still | 1 | **1.0000** | **1.0000** | **1.0000** |
| still | 2 | **1.0000** | **1.0000** | **1.0000** |
| still | 3 | **1.0000** | **1.0000** | **1.0000** |
| flat | 1 | 1.7885 | 1.7894 | 1.7886 |
| flat | 2 | 1.3274 | 1.4263 | 1.4282 |
| flat | 3 | 1.5348 | 1.5348 | 1.5348 |
| edge_128 | 1 | 1.1163 | 1.1388 | 1.2621 |
| edge_128 | 2 | 1.3896 | 1.3406 | 1.5251 |
| edge_128 | 3 | 1.1201 | 1.1202 | 1.2042 |

Some rungs get worse. With λ = 2 these are every rung of edge_128 (rung 1 from 1.1163 to 1.2621), flat rung 2 (1.3274 to 1.4282), cut rungs 1 and 3 (1.1225 to 1.1797 and 1.1847 to 1.1878) and, by 0.0001, flat rung 1. With λ = 1 they are cut rung 1 (1.1489), flat rung 2 (1.4263), edge_128 rung 1 (1.1388) and, by 0.0009 or less, flat rung 1 and edge_128 rung 3. λ = 2 is kept for attempts 2 and 3, because it passes six more rungs, although it loses more than λ = 1 on edge_128, whose motion lies beyond its upper bound.

## What still misses

The last two columns of the table above show where the excess sits. On pan_fast, zoom_in and cut most of it falls on border blocks, whose true match leaves the picture. Both searches can only find chance matches there, and the independent search tries up to 29,241 candidates at 720p against the 81 of the shared search. Every block of cut frame 1 is such a block, because the scene changes.

On edge_128, 9% to 20% of the excess falls outside the border blocks. Its motion in frame 1 is (32, −32) in L2 pixels, 64 away from the zero predictor of block row 0, and λ = 2 exceeds what the median block there allows. The top rows keep a chance vector near zero, and the next row takes it as its predictor.

Flat loses 42% to 76% outside the border blocks, as before, because this change does nothing for the second cause of the record at 9f12598 (a lower-rung block takes the vector of a single top block). pan_slow rungs 1 and 2 and noise rung 2 keep 2.2% to 6.9% outside the border blocks, from the chance winners that λ = 2 leaves (6% of them on pan_slow frame 1).

## Run with λ = 1

The same tool with `--coarse-bias 1`, run at 0e705e3 with the same model, gave the following totals in 2.0 minutes.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Excess on border blocks | Excess elsewhere |
|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 2,056,181 | 1,733,047 | 1.1865 | FAIL | 2.86% | 15.79% |
| pan_slow | 2 | 2,490,831 | 2,255,265 | 1.1045 | FAIL | 3.48% | 6.96% |
| pan_slow | 3 | 920,458 | 830,546 | 1.1083 | FAIL | 3.69% | 7.13% |
| pan_fast | 1 | 3,306,994 | 2,996,810 | 1.1035 | FAIL | 9.28% | 1.07% |
| pan_fast | 2 | 3,378,381 | 3,142,912 | 1.0749 | FAIL | 7.25% | 0.24% |
| pan_fast | 3 | 1,460,445 | 1,349,249 | 1.0824 | FAIL | 7.48% | 0.76% |
| zoom_in | 1 | 4,591,472 | 4,088,803 | 1.1229 | FAIL | 9.76% | 2.54% |
| zoom_in | 2 | 3,491,152 | 2,992,354 | 1.1667 | FAIL | 13.62% | 3.05% |
| zoom_in | 3 | 2,072,326 | 1,844,752 | 1.1234 | FAIL | 10.32% | 2.01% |
| zoom_out | 1 | 2,876,255 | 2,751,026 | 1.0455 | FAIL | 0.00% | 4.55% |
| zoom_out | 2 | 2,080,256 | 1,943,321 | 1.0705 | FAIL | 2.15% | 4.90% |
| zoom_out | 3 | 1,345,831 | 1,297,619 | 1.0372 | FAIL | 1.29% | 2.42% |
| cut | 1 | 11,709,278 | 10,192,095 | 1.1489 | FAIL | 14.89% | 0.00% |
| cut | 2 | 7,607,526 | 5,933,546 | 1.2821 | FAIL | 28.21% | 0.00% |
| cut | 3 | 4,753,350 | 4,026,344 | 1.1806 | FAIL | 18.06% | 0.00% |
| noise | 1 | 5,240,752 | 4,993,892 | 1.0494 | FAIL | 0.83% | 4.11% |
| noise | 2 | 2,091,477 | 1,771,965 | 1.1803 | FAIL | 4.83% | 13.20% |
| noise | 3 | 1,554,992 | 1,453,162 | 1.0701 | FAIL | 0.62% | 6.39% |
| still | 1 | 0 | 0 | 1.0000 | pass | - | - |
| still | 2 | 0 | 0 | 1.0000 | pass | - | - |
| still | 3 | 0 | 0 | 1.0000 | pass | - | - |
| flat | 1 | 212,131 | 118,546 | 1.7894 | FAIL | 2.78% | 76.16% |
| flat | 2 | 317,481 | 222,586 | 1.4263 | FAIL | 0.00% | 42.63% |
| flat | 3 | 86,403 | 56,297 | 1.5348 | FAIL | 1.22% | 52.25% |
| edge_128 | 1 | 6,070,533 | 5,330,580 | 1.1388 | FAIL | 13.40% | 0.48% |
| edge_128 | 2 | 2,590,879 | 1,932,646 | 1.3406 | FAIL | 32.13% | 1.92% |
| edge_128 | 3 | 2,562,304 | 2,287,321 | 1.1202 | FAIL | 11.59% | 0.43% |

## Not checked

Only the model was changed and run. The coarse unit RTL was not changed, so the size and timing of the adders are not known. The expected files of the short set still follow the current rule, and the RTL was not compared against the new one.

## Per frame

| Sequence | Frame | Rung | Shared | Independent | Ratio |
|---|---|---|---|---|---|
| pan_slow | 1 | 1 | 302,890 | 198,076 | 1.5292 |
| pan_slow | 2 | 1 | 1,598,440 | 1,534,971 | 1.0413 |
| pan_slow | 1 | 2 | 1,195,682 | 1,133,342 | 1.0550 |
| pan_slow | 2 | 2 | 1,174,691 | 1,121,923 | 1.0470 |
| pan_slow | 1 | 3 | 146,996 | 133,883 | 1.0979 |
| pan_slow | 2 | 3 | 705,034 | 696,663 | 1.0120 |
| pan_fast | 1 | 1 | 1,695,883 | 1,508,645 | 1.1241 |
| pan_fast | 2 | 1 | 1,683,789 | 1,488,165 | 1.1315 |
| pan_fast | 1 | 2 | 1,707,110 | 1,582,120 | 1.0790 |
| pan_fast | 2 | 2 | 1,684,351 | 1,560,792 | 1.0792 |
| pan_fast | 1 | 3 | 729,746 | 668,909 | 1.0909 |
| pan_fast | 2 | 3 | 731,262 | 680,340 | 1.0748 |
| zoom_in | 1 | 1 | 2,274,445 | 1,978,904 | 1.1493 |
| zoom_in | 2 | 1 | 2,416,141 | 2,109,899 | 1.1451 |
| zoom_in | 1 | 2 | 1,665,128 | 1,451,519 | 1.1472 |
| zoom_in | 2 | 2 | 1,840,336 | 1,540,835 | 1.1944 |
| zoom_in | 1 | 3 | 1,006,030 | 900,252 | 1.1175 |
| zoom_in | 2 | 3 | 1,072,336 | 944,500 | 1.1353 |
| zoom_out | 1 | 1 | 1,438,622 | 1,400,757 | 1.0270 |
| zoom_out | 2 | 1 | 1,371,789 | 1,350,269 | 1.0159 |
| zoom_out | 1 | 2 | 1,002,524 | 982,215 | 1.0207 |
| zoom_out | 2 | 2 | 998,346 | 961,106 | 1.0387 |
| zoom_out | 1 | 3 | 658,285 | 655,682 | 1.0040 |
| zoom_out | 2 | 3 | 652,833 | 641,937 | 1.0170 |
| cut | 1 | 1 | 10,430,699 | 8,622,796 | 1.2097 |
| cut | 2 | 1 | 1,593,412 | 1,569,299 | 1.0154 |
| cut | 1 | 2 | 7,521,985 | 5,764,323 | 1.3049 |
| cut | 2 | 2 | 220,466 | 169,223 | 1.3028 |
| cut | 1 | 3 | 4,077,691 | 3,335,298 | 1.2226 |
| cut | 2 | 3 | 704,622 | 691,046 | 1.0196 |
| noise | 1 | 1 | 2,544,725 | 2,497,183 | 1.0190 |
| noise | 2 | 1 | 2,568,557 | 2,496,709 | 1.0288 |
| noise | 1 | 2 | 947,987 | 883,295 | 1.0732 |
| noise | 2 | 2 | 983,910 | 888,670 | 1.1072 |
| noise | 1 | 3 | 748,272 | 728,816 | 1.0267 |
| noise | 2 | 3 | 742,307 | 724,346 | 1.0248 |
| still | 1 | 1 | 0 | 0 | 1.0000 |
| still | 2 | 1 | 0 | 0 | 1.0000 |
| still | 1 | 2 | 0 | 0 | 1.0000 |
| still | 2 | 2 | 0 | 0 | 1.0000 |
| still | 1 | 3 | 0 | 0 | 1.0000 |
| still | 2 | 3 | 0 | 0 | 1.0000 |
| flat | 1 | 1 | 0 | 0 | 1.0000 |
| flat | 2 | 1 | 212,028 | 118,546 | 1.7886 |
| flat | 1 | 2 | 0 | 0 | 1.0000 |
| flat | 2 | 2 | 317,891 | 222,586 | 1.4282 |
| flat | 1 | 3 | 0 | 0 | 1.0000 |
| flat | 2 | 3 | 86,403 | 56,297 | 1.5348 |
| edge_128 | 1 | 1 | 3,221,767 | 2,631,949 | 1.2241 |
| edge_128 | 2 | 1 | 3,505,850 | 2,698,631 | 1.2991 |
| edge_128 | 1 | 2 | 1,472,283 | 956,812 | 1.5387 |
| edge_128 | 2 | 2 | 1,475,226 | 975,834 | 1.5118 |
| edge_128 | 1 | 3 | 1,392,015 | 1,153,011 | 1.2073 |
| edge_128 | 2 | 3 | 1,362,370 | 1,134,310 | 1.2011 |
