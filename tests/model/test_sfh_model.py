"""Hand-worked cases for the transaction-level model."""

import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from sfh_model import (  # noqa: E402
    ArraySide, CreditLink, bin_register, entry, eoe, hit, malformed, route, run, run_link,
)


def copy_word(stamp, u, cells, v=0, layer=0):
    return (stamp << 52) | (layer << 48) | (u << 32) | (v << 16) | cells


def drained(result, output):
    return [(d.stamp, Counter(d.copies), d.incomplete) for d in result.outputs[output]["stamps"]]


def table(**bins):
    rows = [0] * 256
    for name, value in bins.items():
        rows[int(name[1:])] = value
    return rows


def empty_links():
    return [[] for _ in range(8)]


def test_clean_join():
    words = empty_links()
    words[0] = [eoe(99), hit(100, 5), hit(100, 6), eoe(100), hit(101, 5), eoe(101)]
    words[1] = [eoe(99), eoe(100), eoe(101)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b5=entry(route(0b0000_0001, 0x00F0)),
                      b6=entry(route(0b0000_0001, 0x0001), route(0b0000_0100, 0x0002)))

    result = run(words, tables, link_enable=0b11, start_stamp=100)

    # hit u=6 makes copy A for output 0 and copy B for output 2
    assert drained(result, 0) == [
        (100, Counter([copy_word(100, 5, 0x00F0), copy_word(100, 6, 0x0001)]), False),
        (101, Counter([copy_word(101, 5, 0x00F0)]), False),
    ]
    assert drained(result, 2) == [
        (100, Counter([copy_word(100, 6, 0x0002)]), False),
        (101, Counter(), False),
    ]
    for output in (1, 3, 4, 5, 6, 7):
        assert drained(result, output) == [(100, Counter(), False), (101, Counter(), False)]

    assert result.links[0] == {"HITS": 3, "EOE": 2, "MALFORMED": 0, "STAMP_ERRORS": 0,
                               "NO_ROUTE": 0, "DISCARDED": 1}
    assert result.links[1]["EOE"] == 2
    assert result.links[1]["DISCARDED"] == 1
    assert result.outputs[0]["counters"]["COPIES"] == 3
    assert result.outputs[2]["counters"]["COPIES"] == 1
    assert all(o["counters"]["STAMPS"] == 2 for o in result.outputs)
    assert all(o["counters"]["INCOMPLETE"] == 0 for o in result.outputs)
    assert result.outputs[0]["stamps"][0].eoe_slot == (100 << 52) | (2 << 46)


def test_unclean_join_flags_first_stamp_everywhere():
    # link 0 discards nothing before its first hit, so the join is unclean
    words = empty_links()
    words[0] = [hit(100, 5), eoe(100), hit(101, 5), eoe(101)]
    words[1] = [eoe(99), eoe(100), eoe(101)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b5=entry(route(0b0000_0001, 0x0003)))

    result = run(words, tables, link_enable=0b11, start_stamp=100)

    assert drained(result, 0) == [
        (100, Counter([copy_word(100, 5, 0x0003)]), True),
        (101, Counter([copy_word(101, 5, 0x0003)]), False),
    ]
    for output in range(1, 8):
        assert drained(result, output) == [(100, Counter(), True), (101, Counter(), False)]
    assert result.links[0]["DISCARDED"] == 0
    assert result.links[0]["HITS"] == 2
    assert all(o["counters"]["INCOMPLETE"] == 1 for o in result.outputs)
    assert result.outputs[0]["stamps"][0].eoe_slot == (100 << 52) | (1 << 51) | (1 << 46)


def test_full_slot():
    # seventeen hits of stamp 100 for output 3, bins 0 to 16
    words = empty_links()
    words[0] = [eoe(99)] + [hit(100, u) for u in range(17)] + [eoe(100)]
    tables = [[] for _ in range(8)]
    tables[0] = [entry(route(0b0000_1000, 0x0100))] * 17

    result = run(words, tables, link_enable=0b1, start_stamp=100)

    assert drained(result, 3) == [
        (100, Counter(copy_word(100, u, 0x0100) for u in range(16)), True),
    ]
    counters = result.outputs[3]["counters"]
    assert counters["COPIES"] == 16
    assert counters["FULL"] == 1
    assert counters["INCOMPLETE"] == 1
    assert result.outputs[3]["stamps"][0].count == 16
    assert drained(result, 2) == [(100, Counter(), False)]


def test_no_route():
    # bin 7 has no route; bin 8 has cells but no output in route A, and route B
    words = empty_links()
    words[0] = [eoe(99), hit(100, 7), hit(100, 8), eoe(100)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b8=entry(route(0, 0xFFFF) | (0xAB << 24), route(0b0000_0010, 0x0040)))

    result = run(words, tables, link_enable=0b1, start_stamp=100)

    assert result.links[0]["HITS"] == 2
    assert result.links[0]["NO_ROUTE"] == 1
    assert drained(result, 1) == [(100, Counter([copy_word(100, 8, 0x0040)]), False)]
    assert sum(o["counters"]["COPIES"] for o in result.outputs) == 1


def test_malformed_word():
    words = empty_links()
    words[0] = [eoe(99), hit(100, 1), malformed(100), hit(100, 2), eoe(100), hit(101, 1), eoe(101)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b1=entry(route(0b0001_0000, 0x0001)), b2=entry(route(0b0001_0000, 0x0002)))

    result = run(words, tables, link_enable=0b1, start_stamp=100)

    # last + 1 = 100 is raised, so only stamp 100 is flagged
    assert drained(result, 4) == [
        (100, Counter([copy_word(100, 1, 0x0001), copy_word(100, 2, 0x0002)]), True),
        (101, Counter([copy_word(101, 1, 0x0001)]), False),
    ]
    assert result.links[0]["MALFORMED"] == 1
    assert result.links[0]["HITS"] == 3
    assert result.links[0]["EOE"] == 2


def test_malformed_pair_flags_the_next_stamp():
    # The end-of-event word of 100 and a hit of 101 arrive malformed. Both
    # raise only last + 1 = 100, so the accepted end-of-event word of 101 has
    # to raise the horizon to 101 as well.
    words = empty_links()
    words[0] = [eoe(99), hit(100, 1), malformed(100, 0b11), malformed(101), hit(101, 1), eoe(101)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b1=entry(route(0b0000_0001, 0x0001)))

    result = run(words, tables, link_enable=0b1, start_stamp=100)

    assert drained(result, 0) == [
        (100, Counter([copy_word(100, 1, 0x0001)]), True),
        (101, Counter([copy_word(101, 1, 0x0001)]), True),
    ]
    assert result.links[0]["MALFORMED"] == 2
    assert result.links[0]["EOE"] == 1


def test_early_drop_horizon():
    # Link 1 sends its next end-of-event word only at 110, so D stays at 100
    # while link 0 reaches 108, one past the window.
    words = empty_links()
    words[0] = [eoe(99), hit(100, 1), eoe(100), hit(107, 1), hit(108, 1), eoe(108)]
    words[1] = [eoe(99), eoe(110)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b1=entry(route(0b0000_0001, 0x0001)))

    result = run(words, tables, link_enable=0b11, start_stamp=100)

    expected = [(s, Counter(), True) for s in range(100, 109)]
    expected[0] = (100, Counter([copy_word(100, 1, 0x0001)]), True)
    expected[7] = (107, Counter([copy_word(107, 1, 0x0001)]), True)
    assert drained(result, 0) == expected
    counters = result.outputs[0]["counters"]
    assert counters["EARLY"] == 1
    assert counters["COPIES"] == 2
    assert counters["STAMPS"] == 9
    assert counters["INCOMPLETE"] == 9

    # the horizon belongs to output 0 alone
    assert drained(result, 1) == [(s, Counter(), False) for s in range(100, 109)]


def test_wrap_of_stamps_and_bin():
    # START_STAMP = 4095, so the run goes 4095, 0, 1. With offset 5 and
    # shift 0, u = 3 gives 3 - 5 = 0xFFFE and u = 0x0105 gives 0x0100, both
    # clamped to bin 255.
    words = empty_links()
    words[0] = [eoe(4094), hit(4095, 3), eoe(4095), hit(0, 0x0105), eoe(0), eoe(1)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b255=entry(route(0b0010_0000, 0x0005)), b16=entry(route(0b0100_0000, 0x0006)))
    bins = [bin_register(5, 0)] + [0] * 7

    result = run(words, tables, link_enable=0b1, start_stamp=4095, bins=bins)

    assert drained(result, 5) == [
        (4095, Counter([copy_word(4095, 3, 0x0005)]), False),
        (0, Counter([copy_word(0, 0x0105, 0x0005)]), False),
        (1, Counter(), False),
    ]
    assert drained(result, 6) == [(4095, Counter(), False), (0, Counter(), False), (1, Counter(), False)]

    # with shift 4, u = 0x0105 gives 0x0100 >> 4 = bin 16
    bins = [bin_register(5, 4)] + [0] * 7
    result = run(words, tables, link_enable=0b1, start_stamp=4095, bins=bins)

    assert drained(result, 6) == [
        (4095, Counter(), False),
        (0, Counter([copy_word(0, 0x0105, 0x0006)]), False),
        (1, Counter(), False),
    ]
    # (3 - 5) >> 4 = 0x0FFF, clamped to 255 again
    assert drained(result, 5)[0] == (4095, Counter([copy_word(4095, 3, 0x0005)]), False)


def test_copy_of_d_plus_8_after_d_closes():
    # Link 1 closes 100 before link 0 sends 108, which is D + 8 of the closed
    # stamp. In the hardware the copies take the next lap, and here they find
    # 100 drained and go in as D + 7.
    words = empty_links()
    words[0] = [eoe(99), hit(100, 1), eoe(100), hit(108, 1), hit(108, 2), eoe(108)]
    words[1] = [eoe(99), eoe(100), eoe(108)]
    tables = [[] for _ in range(8)]
    tables[0] = table(b1=entry(route(0b0000_0001, 0x0001)), b2=entry(route(0b0000_0001, 0x0002)))

    result = run(words, tables, link_enable=0b11, start_stamp=100)

    expected = [(s, Counter(), False) for s in range(100, 109)]
    expected[0] = (100, Counter([copy_word(100, 1, 0x0001)]), False)
    expected[8] = (108, Counter([copy_word(108, 1, 0x0001), copy_word(108, 2, 0x0002)]), False)
    assert drained(result, 0) == expected
    counters = result.outputs[0]["counters"]
    assert counters["COPIES"] == 3
    assert counters["EARLY"] == 0
    assert counters["INCOMPLETE"] == 0

    # without link 1's end-of-event word of 100, D stays open and 108 is early
    words[1] = [eoe(99), eoe(108)]
    result = run(words, tables, link_enable=0b11, start_stamp=100)

    expected = [(s, Counter(), True) for s in range(100, 109)]
    expected[0] = (100, Counter([copy_word(100, 1, 0x0001)]), True)
    assert drained(result, 0) == expected
    assert result.outputs[0]["counters"]["EARLY"] == 2
    assert result.outputs[0]["counters"]["COPIES"] == 1


def skewed_links(last, lagging_marks):
    words = empty_links()
    words[0] = [eoe(99)]
    for stamp in range(100, last + 1):
        words[0] += [hit(stamp, 1), eoe(stamp)]
    words[1] = [eoe(99)] + [eoe(stamp) for stamp in lagging_marks]
    tables = [[] for _ in range(8)]
    tables[0] = table(b1=entry(route(0b0000_0001, 0x0001)))
    return run(words, tables, link_enable=0b11, start_stamp=100)


def test_links_seven_stamps_apart():
    # Link 1 sends an end-of-event word only for every eighth stamp, so link 0
    # sends 107 while link 1 is still on 100, and so on. Nothing is lost.
    result = skewed_links(123, [107, 115, 123])

    assert drained(result, 0) == [(s, Counter([copy_word(s, 1, 0x0001)]), False) for s in range(100, 124)]
    counters = result.outputs[0]["counters"]
    assert counters["COPIES"] == 24
    assert counters["EARLY"] == 0
    assert counters["INCOMPLETE"] == 0

    # eight apart, link 0's copies of 108 and 117 come while D is 100 and 109
    result = skewed_links(117, [108, 117])

    stamps = result.outputs[0]["stamps"]
    assert [d.stamp for d in stamps if not d.copies] == [108, 117]
    assert all(d.incomplete for d in stamps)
    counters = result.outputs[0]["counters"]
    assert counters["EARLY"] == 2
    assert counters["COPIES"] == 16


# array link credits

def slots(first, count, period=1, per_edge=1):
    """Slot numbers 0, 1, 2, ... offered per_edge at a time every period
    edges from edge first on."""
    def offer(now):
        step, phase = divmod(now - first, period)
        if now < first or phase or step * per_edge >= count:
            return []
        return list(range(step * per_edge, min((step + 1) * per_edge, count)))
    return offer


def delivered(link):
    return [slot for beat in link.beats for slot in beat]


def test_credit_link_normal_flow():
    link = CreditLink()
    array = ArraySide(entries=8, hold=5)
    array.ready()

    steps = run_link(link, array, 300, slots(0, 200, per_edge=2))

    assert delivered(link) == list(range(200))
    assert all(len(beat) in (1, 2) for beat in link.beats)
    assert max(step.credit for step in steps) == 8
    assert array.most_held <= 8
    assert link.dropped == 0
    assert link.credit == 8

    # the first credit comes on edge 0, the first slots are queued after it
    # and the first beat leaves on edge 1
    assert [step.beat for step in steps[:2]] == [None, [0, 1]]


def flood_then_traffic(link, flood):
    array = ArraySide(entries=8, hold=5)
    array.ready()
    idle = run_link(link, array, 20)
    assert idle[-1].credit == 8

    array.flood(flood)
    flooded = run_link(link, array, flood, start=20)
    traffic = run_link(link, array, 400, slots(20 + flood, 200, per_edge=2), start=20 + flood)
    return flooded, traffic


@pytest.mark.parametrize("flood", [248, 257, 300])
def test_flood_while_idle(flood):
    link = CreditLink()

    flooded, traffic = flood_then_traffic(link, flood)

    # the counter climbs to 255 and holds there
    assert [step.credit for step in flooded[:247]] == list(range(9, 256))
    assert all(step.credit == 255 for step in flooded[247:])
    assert link.dropped == flood - 247

    # the output goes on sending, and the surplus stays in the loop
    assert delivered(link) == list(range(200))
    assert all(step.credit > 0 for step in traffic)
    assert link.credit == 255


def test_wrapping_counter_stalls_after_a_flood():
    # release 1.1: 8 + 248 credits take the counter round to 0
    link = CreditLink(wrap=True)

    flooded, traffic = flood_then_traffic(link, 248)

    assert flooded[-1].credit == 0
    assert link.beats == []
    assert all(step.credit == 0 for step in traffic)
    assert len(link.queue) + len(link.backlog) == 200


def test_flood_mid_traffic():
    # One slot every second edge leaves edges without a beat, so the flood
    # takes the counter to the top while beats go on.
    link = CreditLink()
    array = ArraySide(entries=8, hold=5)
    array.ready()

    steps = run_link(link, array, 100, slots(0, 300, period=2))
    array.flood(300)
    steps += run_link(link, array, 900, slots(0, 300, period=2), start=100)

    assert delivered(link) == list(range(300))
    assert max(step.credit for step in steps) == 255
    assert link.dropped > 0
    assert any(step.beat for step in steps[100:400])

    # from 255 the counter goes to 255 or 254, never to 0
    after_top = [step for before, step in zip(steps, steps[1:]) if before.credit == 255]
    assert {step.credit for step in after_top} <= {254, 255}
    assert any(step.credit_in and step.beat and step.credit == 255 for step in after_top)


@pytest.mark.parametrize("traffic_during_flood", [False, True])
def test_255_beats_after_a_flood(traffic_during_flood):
    # The array keeps every beat, so after its 8 credits and the flood it
    # returns nothing more.
    link = CreditLink()
    array = ArraySide(entries=8, hold=None)
    array.ready()
    early = slots(0, 40, period=2) if traffic_during_flood else None
    run_link(link, array, 20, early)

    array.flood(300)
    flooded = run_link(link, array, 300, early, start=20)
    assert any(step.beat for step in flooded) == traffic_during_flood
    assert flooded[-1].credit == 255
    beats_before = len(link.beats)
    sent_before = len(delivered(link))

    after = run_link(link, array, 600, slots(320, 1200, per_edge=2), start=320)

    assert len(link.beats) - beats_before == 255
    assert link.credit == 0
    assert not any(step.credit_in for step in after)
    assert all(step.beat is None for step in after[-100:])

    # nothing is lost: what did not leave is still queued
    sent = delivered(link)[sent_before:]
    assert sent == list(range(len(sent)))
    assert len(sent) + len(link.queue) + len(link.backlog) == 1200
