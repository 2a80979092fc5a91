# ============================================================================
# test_model.py : unit checks of the reference model
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rcc_model as model  # noqa: E402


def expect_error(function, *arguments):
    try:
        function(*arguments)
    except model.ModelError:
        return
    raise AssertionError("%s%r was accepted" % (function.__name__, arguments))


def synced_stimulus(latency=40):
    return [(20, "write", model.LATENCY, latency), (30, "bxz")]


def test_walk_correction_rounds_down():
    assert model.walk_correction((0x0100 << 16) | 0xFFC0, 40) == 13
    assert model.walk_correction((0xFFF0 << 16) | 0x0000, 0) == -1
    assert model.walk_correction((0x7FFF << 16) | 0x7FFF, 127) == (32767 + (32767 * 127 >> 6)) >> 4


def test_word_packing():
    assert model.link_word(31, 4095, 255, 127) == 0xFFFFFFFF
    assert model.header_word(1, 0, 9, 0, 0x1234) == 0xDC34
    assert model.hit_words(2, 3, 63, 0xAB, 0x55) == (0x2FFA, 0x4000 | (0xB << 10) | (0x55 << 3))


def test_adjacency():
    assert model.adjacent(9, 10) and model.adjacent(9, 17) and model.adjacent(31, 39)
    assert not model.adjacent(7, 8) and not model.adjacent(9, 18)


def test_register_limits():
    assert [model.latency_guard(depth) for depth in (8, 12, 16)] == [14, 20, 25]
    registers = model.Registers(12)
    assert registers.latency_min() == 36
    assert not registers.accepts(model.LATENCY, 35) and registers.accepts(model.LATENCY, 36)
    assert not registers.accepts(model.LATENCY, 1001)
    assert not registers.accepts(model.ORBIT_LENGTH, 1039) and registers.accepts(model.ORBIT_LENGTH, 4095)
    registers.values[model.LATENCY] = 36
    assert not registers.accepts(model.WIN_HI + 1, 17) and registers.accepts(model.WIN_HI + 1, 16)
    assert not registers.accepts(model.ID, 0)


def test_trigger_reads_three_bunches():
    stimulus = synced_stimulus()
    stimulus += [(130, "word", 0, model.link_word(3, 97, 50, 20)),
                 (131, "word", 2, model.link_word(4, 98, 40, 21)),
                 (132, "word", 1, model.link_word(5, 99, 30, 22)),
                 (30 + 98 + 40, "trig")]
    chip = model.run_model(stimulus, delta=2)
    assert [event.hits for event in chip.events] == [3]
    words = [value for value, _care in chip.events[0].words]
    assert words[0] == model.header_word(0, 0, 0, 3, 98)
    assert words[1] == model.hit_words(0, 0, 3, 50, 20)[0]
    assert words[3] == model.hit_words(1, 1, 4, 40, 21)[0]


def test_unsynchronized_until_latency_plus_one():
    stimulus = synced_stimulus() + [(30 + 40, "trig"), (30 + 62, "trig")]
    chip = model.run_model(stimulus)
    assert [event.unsync for event in chip.events] == [True, False]


def test_crosstalk_independent_of_order():
    outcomes = []
    for order in ((17, 19, 18), (17, 18, 19), (19, 18, 17)):
        tot = {17: 50, 18: 30, 19: 10}
        stimulus = synced_stimulus() + [(200, "write", model.CONTROL, model.CONTROL_XTALK_ENABLE)]
        for index, anode in enumerate(order):
            stimulus.append((395 + 4 * index, "word", 0, model.link_word(anode, 365, 80 + index, tot[anode])))
        stimulus.append((30 + 365 + 40, "trig"))
        chip = model.run_model(stimulus)
        outcomes.append((chip.events[0].hits, chip.counters["DROP_XTALK"]))
    assert outcomes == [(1, 2)] * 3


def test_fifth_hit_of_a_slot_dropped():
    stimulus = synced_stimulus()
    for index in range(5):
        stimulus.append((200 + 2 * index, "word", index & 1, model.link_word(index, 165, index, 1)))
    chip = model.run_model(stimulus + [(260, "read", model.COUNTERS["DROP_OVERFLOW"], "overflow")])
    assert chip.reads["overflow"] == 1


def test_calibration_closed_during_core_reset():
    address = model.CAL_BASE | (5 << 2)
    stimulus = [(10 + quarter, "write", address | quarter, 0x1111 * (quarter + 1)) for quarter in range(4)]
    stimulus += [(20, "write", model.CONTROL, model.CONTROL_CORE_RESET),
                 (21, "write", address, 0xAAAA), (22, "read", model.STATUS, "status"),
                 (23, "read", address | 2, "during"), (24, "write", model.CONTROL, 0),
                 (25, "write", address | 3, 0x7777), (26, "read", address, "low"),
                 (27, "read", address | 3, "high")]
    chip = model.run_model(stimulus)
    assert chip.reads["status"] == 2 and chip.reads["during"] == 0xFFFF
    assert chip.reads["low"] == 0x1111 and chip.reads["high"] == 0x7777


def test_rejected_held_until_read():
    stimulus = [(10, "write", model.ORBIT_LENGTH, 1039), (11, "write", model.LATENCY, 40),
                (12, "write", model.LINK_ENABLE, 0x0F), (13, "read", model.STATUS, "held"),
                (14, "read", model.STATUS, "cleared"), (15, "write", model.ID, 0),
                (16, "read", model.STATUS, "again"), (17, "write", model.VERSION, 0),
                (18, "reset",), (19, "read", model.STATUS, "reset"),
                (20, "read", model.VERSION, "version")]
    chip = model.run_model(stimulus, depth=8)
    assert chip.reads["held"] == 2 and chip.reads["cleared"] == 0 and chip.reads["again"] == 2
    assert chip.reads["reset"] == 0 and chip.reads["version"] == 0x0802


def test_bad_inputs_fail():
    expect_error(model.link_word, 32, 0, 0, 0)
    expect_error(model.RccModel, 7)
    stimulus = synced_stimulus() + [(40, "write", model.CONTROL, model.CONTROL_CAL_ENABLE),
                                    (300, "word", 0, model.link_word(1, 260, 0, 0))]
    expect_error(model.run_model, stimulus)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
