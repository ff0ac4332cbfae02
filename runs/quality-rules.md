# Search rules for the lower-rung quality

The requirement asks that on each lower rung and each frozen sequence the total SAD of the shared search is within 3% of an independent exhaustive search of that rung. The current rule meets it only on still. Three changes of the search rules were run on the full set with `model/tools/quality.py`, each on top of the one before, and each is recorded in its own file.

| Record | Rule |
|---|---|
| quality-b745f36-current.md | current rule |
| quality-5f0258f-1.md | attempt 1, coarse cost SAD + λ·distance to the predictor (λ = 2, with a run at λ = 1) |
| quality-5f0258f-2.md | attempt 2, attempt 1 plus the other covered top blocks as lower-rung candidates |
| quality-c46cae7-3.md | attempt 3, attempt 2 plus the row above as full-step candidates |

The model code is the same in all of them (b745f36), and the record names carry the commit at which each run was made. "Current rule" below means the rule without bias that was in force for these runs. Attempt 1 with λ = 2 has since become the product rule, as described at the end.

## Ratios

Passing figures are in bold. The last column gives the best ratio of any rule on that rung.

| Sequence | Rung | Current rule | 1 (λ = 1) | 1 (λ = 2) | 2 | 3 | Best |
|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 2.2155 | 1.1865 | 1.0971 | **1.0163** | **1.0164** | 1.0163 |
| pan_slow | 2 | 1.6251 | 1.1045 | 1.0510 | **1.0060** | **1.0060** | 1.0060 |
| pan_slow | 3 | 1.8304 | 1.1083 | **1.0259** | **1.0017** | **1.0017** | 1.0017 |
| pan_fast | 1 | 1.2108 | 1.1035 | 1.1278 | 1.0859 | 1.0857 | 1.0857 |
| pan_fast | 2 | 1.1949 | 1.0749 | 1.0791 | 1.0353 | 1.0351 | 1.0351 |
| pan_fast | 3 | 1.2248 | 1.0824 | 1.0828 | 1.0349 | 1.0354 | 1.0349 |
| zoom_in | 1 | 1.2230 | 1.1229 | 1.1472 | 1.0780 | 1.0767 | 1.0767 |
| zoom_in | 2 | 1.3608 | 1.1667 | 1.1715 | 1.0818 | 1.0794 | 1.0794 |
| zoom_in | 3 | 1.2872 | 1.1234 | 1.1266 | 1.0543 | 1.0548 | 1.0543 |
| zoom_out | 1 | 1.3604 | 1.0455 | **1.0216** | **1.0006** | **1.0002** | 1.0002 |
| zoom_out | 2 | 1.4898 | 1.0705 | **1.0296** | **1.0010** | **1.0004** | 1.0004 |
| zoom_out | 3 | 1.3397 | 1.0372 | **1.0104** | **1.0050** | **1.0050** | 1.0050 |
| cut | 1 | 1.1225 | 1.1489 | 1.1797 | 1.1351 | 1.1333 | 1.1225 |
| cut | 2 | 1.3061 | 1.2821 | 1.3049 | 1.1518 | 1.1503 | 1.1503 |
| cut | 3 | 1.1847 | 1.1806 | 1.1878 | 1.1140 | 1.1134 | 1.1134 |
| noise | 1 | 1.3242 | 1.0494 | **1.0239** | **1.0019** | **1.0018** | 1.0018 |
| noise | 2 | 2.0476 | 1.1803 | 1.0903 | **1.0013** | **1.0013** | 1.0013 |
| noise | 3 | 1.5652 | 1.0701 | **1.0257** | **1.0000** | **1.0000** | 1.0000 |
| still | 1 | **1.0000** | **1.0000** | **1.0000** | **1.0000** | **1.0000** | 1.0000 |
| still | 2 | **1.0000** | **1.0000** | **1.0000** | **1.0000** | **1.0000** | 1.0000 |
| still | 3 | **1.0000** | **1.0000** | **1.0000** | **1.0000** | **1.0000** | 1.0000 |
| flat | 1 | 1.7885 | 1.7894 | 1.7886 | 1.1755 | 1.1637 | 1.1637 |
| flat | 2 | 1.3274 | 1.4263 | 1.4282 | **1.0177** | **1.0224** | 1.0177 |
| flat | 3 | 1.5348 | 1.5348 | 1.5348 | **1.0294** | **1.0294** | 1.0294 |
| edge_128 | 1 | 1.1163 | 1.1388 | 1.2621 | 1.1511 | 1.1280 | 1.1163 |
| edge_128 | 2 | 1.3896 | 1.3406 | 1.5251 | 1.2569 | 1.1995 | 1.1995 |
| edge_128 | 3 | 1.1201 | 1.1202 | 1.2042 | 1.0946 | 1.0788 | 1.0788 |

| Rule | Rungs within 3% |
|---|---|
| Current | 3 |
| Attempt 1, λ = 1 | 3 |
| Attempt 1, λ = 2 | 9 |
| Attempt 2 | 14 |
| Attempt 3 | 14 |

## Rungs that cannot meet the target

On pan_fast, zoom_in, cut and edge_128 the border blocks alone carry more than 3% of excess on every rung under every rule run (at least 3.49% with attempts 2 and 3). A border block is one whose true match leaves the active picture, following the camera of the frozen recipe, and every block of cut frame 1 is one, because the scene changes. On such blocks both searches only find chance matches, and the independent search tries up to 29,241 candidates at 720p where the shared search tries 81 to 85. No rule that refines a few candidates can make up for that, so these 12 rungs cannot meet the target by nature of the comparison. With attempt 3 the excess outside the border blocks is at most 0.02% on pan_fast, zoom_in and cut and at most 3.3% on edge_128.

flat rung 1 is the one rung that misses for a reason inside the search. Its excess sits on object edges that lie exactly on top-rung block boundaries, where both top blocks are flat and report vectors with SAD 0 that are not the motion. Only the 720p block sees the edge, and no rule that takes its candidates from top-rung vectors can find it. Its best figure is 1.1637 with attempt 3.

Note that the shared search can reach beyond the range of the independent search. The ±4 steps take it to 89 pixels at 720p, past the ±85 of the independent search, and on edge_128 rung 1 this gives the shared search a lower SAD on 345 blocks with the current rule.

## Recommendation

Attempt 2 gives the most for its cost. It passes 14 of the 27 rungs, and outside the 12 rungs that cannot pass by nature only flat rung 1 misses. Attempt 3 passes no further rung and costs 32 lane cycles a full job and up to three more block reads a job, so it is not worth its cost on this set.

Attempt 2 costs the following.

| Item | Cost |
|---|---|
| Coarse unit | one 13-bit adder per candidate of the 5×5 tile (25), and the winner's SAD recovered from its cost |
| Lanes | 688 cycles a lower-rung job instead of 656, 11.24 M lane cycles a frame (74.9% instead of 73.5%) |
| Lane buffer | four extra 16×16 reference blocks a job slot, which doubles the depth of the two 512 × 64 banks, about 40 EBR for the ten lanes |
| Window reads | 4% more on average over the set, but 36% more in a frame without usable motion (cut frame 1), which is 111% of the SRAM budget |
| Dispatch | up to four more vectors a lower-rung job, read from the top-rung vector store |
| Store | every even 720p block row and every 360p block row but the last becomes ready one top block row later |

Two of these items do not fit as they stand. The lane buffer needs about 40 EBR with only 15 left on the device, and a frame of chance vectors needs more window reads than the SRAM can deliver. Both need a design answer before the rule can be adopted, for example a fixed limit on the extra candidates of a job, which would have to be measured again. If neither can be found, attempt 1 alone (λ = 2) costs only the 25 adders and passes 9 rungs, but it makes edge_128, cut rungs 1 and 3 and flat rung 2 worse than the current rule.

## Adopted rule

Attempt 1 with λ = 2 was adopted, because it fits the hardware at almost no cost. The model now uses it by default (`COARSE_BIAS` in `memodel/search.py`), the expected files follow it, and `--coarse-bias 0` still runs the rule without bias. The coarse unit carries it with a 13-bit cost adder in front of the compare for each of its 26 candidates a cycle (13 rows by 2 columns), and it recovers the winner's SAD from the cost and the distance. The full-size run with the new default is `quality-60d7f0a.md`, whose totals equal those of attempt 1 at λ = 2, so 9 of the 27 rungs pass and the target is still missed on the other 18. Attempt 2 remains open until the lane buffer and the window reads have a design answer.

## Not checked


All figures come from the model. For attempts 2 and 3 the hardware costs are derived from the specification and the RTL of the time, not synthesized or simulated. Only variant A totals are compared, as in the record at 9f12598.
