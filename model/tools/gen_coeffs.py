#!/usr/bin/python3
# Scaler coefficients

import math

RATIOS = {"2/3": [0.25, 0.75], "1/2": [0.5], "1/3": [0.0]}


def hann(x):
    return 0.5 * (1 + math.cos(math.pi * x)) if abs(x) < 1 else 0.0


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def phase_taps(ratio, fraction):
    numerator, denominator = map(int, ratio.split("/"))
    cutoff = numerator / denominator
    weights = []
    for tap in range(6):
        distance = tap - 2 - fraction
        weights.append(cutoff * sinc(distance * cutoff) * hann(distance / 3))

    # scale to 128, round, give the residue to the largest tap
    total = sum(weights)
    taps = [round(128 * weight / total) for weight in weights]
    largest = max(range(6), key=lambda tap: taps[tap])
    taps[largest] += 128 - sum(taps)
    return taps


def main():
    print("COEFFS = {")
    for ratio, fractions in RATIOS.items():
        rows = [phase_taps(ratio, fraction) for fraction in fractions]
        text = ",\n            ".join("[" + ", ".join(f"{tap:3d}" for tap in row) + "]" for row in rows)
        print(f'    "{ratio}": [{text}],')
    print("}")


if __name__ == "__main__":
    main()
