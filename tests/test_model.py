import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import halfmoon_dpd as model

ONE = (1 << 14, 0)


def test_round_sat_ties_to_even():
    assert [model.round_sat(value, 2, 18) for value in (6, 10, -6, -10)] == [2, 2, -2, -2]
    assert [model.round_sat(value, 2, 18) for value in (5, 7, -5, -7)] == [1, 2, -1, -2]


def test_round_sat_saturates():
    assert model.round_sat(1 << 40, 17, 18) == (1 << 17) - 1
    assert model.round_sat(-(1 << 40), 17, 18) == -(1 << 17)
    assert model.round_sat(((1 << 17) - 1) * (1 << 17) + (1 << 16), 17, 18) == (1 << 17) - 1


def test_r11_minus_j_cubed():
    core = model.Predistorter(8)
    assert core.activate([model.Entry((0, 0)), model.Entry(ONE, 1, 1, 1)])
    minus_j = 0x80000000
    assert core.bases(minus_j)[1] == (0, -(1 << 17))
    assert core.accept(minus_j) == 0x80000000


def test_identity_table():
    core = model.Predistorter(12)
    assert core.activate([model.Entry(ONE)])
    generator = random.Random(3)
    for _ in range(200):
        word = generator.getrandbits(32)
        assert core.accept(word) == word


def test_illegal_tables_are_refused():
    five_products = [model.Entry(ONE)] + [model.Entry(ONE, 1, 1, 1) for _ in range(5)]
    forward_delay = [model.Entry(ONE), model.Entry(ONE, 2, 3, 0)]
    zero_delay = [model.Entry(ONE), model.Entry(ONE, 1, 0, 0)]
    thirteen_delays = [model.Entry(ONE)] + [model.Entry(ONE, 1, 1, 0) for _ in range(13)]

    core = model.Predistorter(16)
    assert core.activate([model.Entry((1 << 13, 0))])
    for table in (five_products, forward_delay, zero_delay, thirteen_delays):
        assert not core.activate(table)
        assert core.accept(0x20002000) == 0x10001000


def test_index_change_restarts_history():
    core = model.Predistorter(8)
    delayed = [model.Entry((0, 0)), model.Entry(ONE, 1, 1, 0)]
    assert core.activate(delayed)
    outputs = [core.accept(0x00001000) for _ in range(6)]
    assert outputs == [0, 0, 0, 0, 0, 0x00001000]


def test_set_packing_round_trip():
    entries = [model.Entry((-(1 << 17), (1 << 17) - 1), 3, 31, 2), model.Entry((5, -5), 1, 7, 0)]
    words = model.pack_set(entries)
    assert len(words) == model.ROWS * model.WORDS
    assert words[0] == 0x20000 | 3 << 18 | 31 << 23
    back = model.unpack_set(words, 2)
    assert [(entry.coef, entry.fields()) for entry in back] == [(entry.coef, entry.fields()) for entry in entries]


@pytest.mark.parametrize("name", ["identity", "r11_minus_j", "four_products"])
def test_committed_vectors_match_model(name):
    path = Path(__file__).resolve().parent / "cases" / f"{name}.hex"
    words = [int(token, 16) for line in path.read_text().splitlines() if not line.startswith("//") for token in line.split()]
    needed, legal, set_number, count = words[:4]
    entries = model.unpack_set(words[4:36], 16)
    core = model.Predistorter(16)
    assert core.activate(entries) == bool(legal)
    pairs = words[36:]
    assert len(pairs) == 2 * count
    for index in range(count):
        assert core.accept(pairs[2 * index]) == pairs[2 * index + 1]


def test_row_written_with_word_three():
    halfmoon = model.Halfmoon(8)
    for word in range(3):
        assert halfmoon.write(model.store_address(2, 1, word), 0x100 + word) == model.OKAY
    assert halfmoon.read(model.store_address(2, 1, 0)) == (0, model.OKAY)
    halfmoon.write(model.store_address(2, 1, 3), 0x103)
    assert [halfmoon.read(model.store_address(2, 1, word))[0] for word in range(4)] == [0x100, 0x101, 0x102, 0x103]


def test_swap_and_refusal_in_status():
    halfmoon = model.Halfmoon(8)
    assert halfmoon.read(model.STATUS) == (1 << 9, model.OKAY)
    for row, words in enumerate([model.pack_set([model.Entry(ONE)])[4 * row:4 * row + 4] for row in range(4)]):
        for word, data in enumerate(words):
            halfmoon.write(model.store_address(3, row, word), data)
    assert halfmoon.write(model.ACTIVATE, 0x103) == model.OKAY
    assert halfmoon.read(model.STATUS) == (1 | 3 << 4, model.OKAY)
    assert halfmoon.write(model.ACTIVATE, 0x105) == model.OKAY
    assert halfmoon.read(model.STATUS) == (0 | 5 << 4, model.OKAY)
    for word in range(4):
        halfmoon.write(model.store_address(6, 0, word), [0, 0, 1 << 23, 0][word])
    assert halfmoon.write(model.ACTIVATE, 0x106) == model.SLVERR
    assert halfmoon.read(model.STATUS) == (0 | 5 << 4 | 1 << 8, model.OKAY)
    assert halfmoon.read(model.ACTIVATE) == (0x106, model.OKAY)
    assert halfmoon.read(0x00C) == (0, model.SLVERR)
