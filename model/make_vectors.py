#!/usr/bin/env python3
"""Writes the reference model's test vectors to tests/cases."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import halfmoon_dpd as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SLOTS = 8
SAMPLES = 300
SPECIAL = [0x80000000, 0x80008000, 0x7FFF7FFF, 0x00008000, 0x7FFF8000, 0x80007FFF, 0x00000000, 0x40004000]


def coef(real, imag=0.0):
    return (round(real * (1 << 14)), round(imag * (1 << 14)))


def delay(source, samples, real, imag=0.0):
    return model.Entry(coef(real, imag), source, samples, 0)


def product(first, second, third, real, imag=0.0):
    return model.Entry(coef(real, imag), first, second, third)


def unused(real=0.0, imag=0.0):
    return model.Entry(coef(real, imag))


def inputs(seed, count):
    generator = random.Random(seed)
    words = []
    for number in range(count):
        if number % 17 == 5:
            words.append(SPECIAL[(number // 17) % len(SPECIAL)])
            continue
        scale = generator.choice([1.0, 0.7, 0.3, 0.05])
        real = int(generator.uniform(-1.0, 1.0) * scale * 32767)
        imag = int(generator.uniform(-1.0, 1.0) * scale * 32767)
        words.append(model.sample_word((real, imag)))
    return words


MINUS_ONE = 0x00008000


def tie_inputs():
    """Triples (a, b, c) for rounding_ties, whose product at c is round(round(b * a) * conj(c)).

    Either a or c is -1.0, which makes one multiply exact, so the other multiply's exact value
    before rounding is chosen here: half an LSB plus one lower bit, or an exact tie next to an
    odd or an even result, with both signs, in the real and the imaginary part.
    """
    targets = []
    for quotient in (0, -1):
        targets += [quotient * (1 << 17) + (1 << 16) + (1 << bit) for bit in range(4, 16)]
        targets.append(quotient * (1 << 17) + (1 << 16))
    words = [model.sample_word((1000, -2000))] * 6
    for target in targets:
        assert target % 16 == 0
        low = target // 16
        # second multiply: p = -4b exactly, then -16 * b * conj(c) with c = 1
        words += [MINUS_ONE, model.sample_word((-low, 0)), model.sample_word((1, 0))]
        words += [MINUS_ONE, model.sample_word((0, -low)), model.sample_word((1, 0))]
        # first multiply: 16 * a * b with b = 1, then the exact product with -1.0
        words += [model.sample_word((low, 0)), model.sample_word((1, 0)), MINUS_ONE]
        words += [model.sample_word((0, low)), model.sample_word((1, 0)), MINUS_ONE]
    return words


# Tables

TABLES = {
    "identity": [
        model.Entry(coef(1.0)),
    ],
    "four_products": [
        model.Entry(coef(0.9, -0.05)),
        delay(1, 31, 0.1, 0.02),
        product(1, 1, 2, -0.3, 0.1),
        product(3, 1, 1, 0.2, -0.2),
        product(4, 2, 1, 0.15, 0.05),
        product(5, 3, 4, -0.1, 0.3),
        delay(6, 17, 0.05, -0.02),
        delay(2, 5, -0.07, 0.04),
    ],
    # seven delay lines over all three banks, x reaching back up to 93 samples
    "delays_31": [
        model.Entry(coef(0.8)),
        delay(1, 1, 0.1, -0.1),
        delay(1, 31, 0.2, 0.0),
        delay(3, 31, 0.0, 0.15),
        delay(4, 31, -0.12, 0.05),
        delay(2, 31, 0.03, 0.03),
        delay(1, 16, 0.06, -0.01),
        delay(7, 15, -0.02, 0.09),
    ],
    # long delays of product bases at levels 1 and 2, and of a delay of the input
    "delays_31_of_products": [
        model.Entry(coef(0.6, -0.1)),
        delay(1, 31, 0.2, 0.05),
        product(1, 1, 2, -0.4, 0.2),
        delay(3, 31, 0.3, -0.1),
        product(4, 3, 1, 0.5, 0.25),
        delay(5, 30, -0.25, 0.1),
        delay(2, 31, 0.1, 0.1),
        delay(6, 29, 0.4, -0.3),
    ],
    "delay_of_delay": [
        model.Entry(coef(0.7, 0.1)),
        delay(1, 3, 0.25),
        delay(2, 31, -0.2, 0.1),
        delay(3, 31, 0.1, 0.1),
        product(4, 2, 1, 0.5, -0.25),
        delay(5, 1, 0.3),
    ],
    "r7_delay_one": [
        model.Entry(coef(1.0)),
        delay(1, 1, 0.25, -0.5),
        product(2, 1, 1, 1.5, 0.5),
    ],
    "r7_delay_of_delay": [
        model.Entry(coef(1.0)),
        delay(1, 1, 0.25),
        delay(2, 1, -0.5, 0.25),
        product(3, 1, 2, 1.25, -0.75),
    ],
    # four dependent products, junk in the ignored fields of entry 1
    "r8_chain": [
        model.Entry(coef(0.5), 7, 9, 11),
        product(1, 1, 1, 0.5, 0.25),
        product(2, 1, 1, -0.5, 0.5),
        product(3, 2, 1, 0.75, -0.25),
        product(4, 3, 2, 1.0, 1.0),
    ],
    "r11_minus_j": [
        model.Entry(coef(0.0), 31, 31, 31),
        product(1, 1, 1, 1.0),
    ],
    "saturation": [
        model.Entry(coef(7.9, -7.9)),
        product(1, 1, 1, -8.0, 7.99),
        delay(2, 1, 7.99, 7.99),
    ],
    # entry 5 is b(n-1) * b(n-2) * conj(x), and a coefficient of 4.0 gives y = b5 exactly
    "rounding_ties": [
        model.Entry(coef(0.0)),
        delay(1, 1, 0.0),
        delay(1, 2, 0.0),
        unused(),
        product(2, 3, 1, 4.0),
    ],
    "illegal_five_products": [
        model.Entry(coef(1.0)),
        product(1, 1, 1, 0.1),
        product(2, 1, 1, 0.1),
        product(3, 1, 1, 0.1),
        product(4, 1, 1, 0.1),
        product(5, 1, 1, 0.1),
    ],
}


def write_case(name, entries, seed):
    halfmoon = model.Halfmoon(SLOTS)
    set_number = seed % model.SETS
    for row in range(model.ROWS):
        words = model.pack_set(entries)[4 * row:4 * row + 4]
        for word, data in enumerate(words):
            halfmoon.write(model.store_address(set_number, row, word), data)
    legal = halfmoon.write(model.ACTIVATE, 0x100 | set_number) == model.OKAY
    samples = tie_inputs() if name == "rounding_ties" else inputs(seed, SAMPLES)

    lines = [
        "// Generated by model/make_vectors.py from model/halfmoon_dpd.py.",
        f"// Case {name}: entries needed, SLOTS, legal, set, samples, then the 32 set words, then input and output per line.",
        f"{len(entries):08x}",
        f"{SLOTS:08x}",
        f"{int(legal):08x}",
        f"{set_number:08x}",
        f"{len(samples):08x}",
    ]
    lines += [f"{word:08x}" for word in model.pack_set(entries)]
    lines += [f"{word:08x} {halfmoon.accept(word):08x}" for word in samples]
    (CASES / f"{name}.hex").write_text("\n".join(lines) + "\n")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for seed, (name, entries) in enumerate(TABLES.items(), 1):
        if len(entries) > SLOTS:
            sys.exit(f"table {name} needs {len(entries)} entries, more than SLOTS = {SLOTS}")
        write_case(name, entries, seed)


if __name__ == "__main__":
    main()
