#!/usr/bin/env python3
"""Reference model unit tests"""

import random
import sys

from resolver_model import (
    ResolverModel, Result, header_word, member_word, OKAY, SLVERR, ID, CONFIG, STATUS,
    CONTROL, WINDOW, THRESHOLD, HYSTERESIS, TEMP, VOLTAGE, OP_ADDR, OP_CMD, OP_DATA, FORCED, SRGB_BASE,
    SRGB_SIZE, ID_VALUE, HEADER_READ, MEMBER_READ, RANGE_READ, LOCAL_SRGB_READ, SELECT_TEMPERATURE,
    SELECT_VOLTAGE,
)

# With --bad-input one expected value is corrupted, and the tests must then fail
BAD_INPUT = False


def expect(seen, wanted, what):
    if BAD_INPUT and what == "pick at the top edge":
        wanted = Result(True, reason="corrupted")
    assert seen == wanted, f"{what}: seen {seen}, expected {wanted}"


def basic_model(srgb_local=(0x10000, 0x1000)):
    model = ResolverModel()
    model.program(ResolverModel.local_srgb_sequence(*srgb_local))
    model.program(ResolverModel.range_write_sequence(0, 0x000, 0x0FF, 10, 5))
    model.program(ResolverModel.header_sequence(5, header_word(row=3, count=2, enable=True)))
    words = [member_word(0x1111, 1, 7, True), member_word(0x2222, 3, 9, True)] + [0] * 6
    model.program(ResolverModel.member_sequence(3, words))
    model.program(ResolverModel.srgb_sequence(7, 0x20000, 0x800))
    model.program(ResolverModel.srgb_sequence(9, 0x30000, 0x800))
    return model


# lookup steps
def test_local_srgb_bounds():
    model = basic_model()
    expect(model.lookup(0, 0x0FFFF, 0, 0).drop, True, "label below base")
    expect(model.lookup(0, 0x11000, 0, 0).drop, True, "label at base plus size")
    expect(model.lookup(0, 0x10000, 0, 0).drop, False, "label at base")


def test_pick_edges():
    model = basic_model()

    # weights 1 and 3, so member 1 takes every hash from 0x4000 up
    expect(model.lookup(0, 0x10005, 0x0000, 0), Result(False, 0x20005, 0x1111), "pick zero")
    expect(model.lookup(0, 0x10005, 0x3FFF, 0), Result(False, 0x20005, 0x1111), "pick below one")
    expect(model.lookup(0, 0x10005, 0x4000, 0), Result(False, 0x30005, 0x2222), "pick one")
    expect(model.lookup(0, 0x10005, 0xFFFF, 0), Result(False, 0x30005, 0x2222), "pick at the top edge")

    # the ingress neighbour removes member 1
    expect(model.lookup(0, 0x10005, 0xFFFF, 9), Result(False, 0x20005, 0x1111), "neighbour excluded")
    expect(model.lookup(0, 0x10005, 0xFFFF, 7), Result(False, 0x30005, 0x2222), "other excluded")


def test_full_weights():
    model = basic_model()
    words = [member_word(0x100 + number, 255, number + 1, True) for number in range(8)]
    model.program(ResolverModel.member_sequence(3, words))
    model.program(ResolverModel.header_sequence(5, header_word(3, 15, True)))
    for number in range(8):
        model.program(ResolverModel.srgb_sequence(number + 1, 0x1000 * number, 0x1000))

    # eight members of weight 255
    for flow_hash in (0, 1, 0x2000, 0x7FFF, 0x8000, 0xFFFF):
        pick = (flow_hash * 2040) >> 16
        chosen = pick // 255
        wanted = Result(False, 0x1000 * chosen + 5, 0x100 + chosen)
        expect(model.lookup(1, 0x10005, flow_hash, 0), wanted, f"count 15 acts as 8, hash 0x{flow_hash:04x}")


def test_member_rules():
    model = basic_model()

    # member beyond count, not loop-free, weight 0
    words = [member_word(0x1, 0, 7, True), member_word(0x2, 5, 7, False),
             member_word(0x3, 5, 7, True), member_word(0x4, 5, 7, True)] + [0] * 4
    model.program(ResolverModel.member_sequence(3, words))
    model.program(ResolverModel.header_sequence(5, header_word(3, 3, True)))
    expect(model.lookup(0, 0x10005, 0xFFFF, 0), Result(False, 0x20005, 0x3), "only member 2 eligible")
    model.program(ResolverModel.header_sequence(5, header_word(3, 2, True)))
    expect(model.lookup(0, 0x10005, 0, 0).drop, True, "no eligible member")
    model.program(ResolverModel.header_sequence(5, header_word(3, 3, False)))
    expect(model.lookup(0, 0x10005, 0, 0).drop, True, "group disabled")
    model.program(ResolverModel.header_sequence(5, header_word(3, 0, True)))
    expect(model.lookup(0, 0x10005, 0, 0).drop, True, "count zero")


def test_equal_ranges():
    model = basic_model()

    # preference, then lowest start, then lowest entry number
    model.program(ResolverModel.header_sequence(6, header_word(3, 2, True)))
    model.program(ResolverModel.header_sequence(7, header_word(3, 1, True)))
    model.program(ResolverModel.range_write_sequence(3, 0x000, 0x0FF, 10, 6))
    expect(model.lookup(0, 0x10005, 0xFFFF, 0), Result(False, 0x30005, 0x2222), "equal range, lower entry")
    model.program(ResolverModel.range_write_sequence(2, 0x000, 0x0FF, 10, 7))
    model.program(ResolverModel.range_write_sequence(0, 0x000, 0x0FF, 10, 5, valid=False))
    expect(model.lookup(0, 0x10005, 0xFFFF, 0), Result(False, 0x20005, 0x1111), "equal range, entry 2 wins")
    model.program(ResolverModel.range_write_sequence(4, 0x004, 0x0FF, 11, 5))
    expect(model.lookup(0, 0x10005, 0xFFFF, 0), Result(False, 0x30005, 0x2222), "higher preference")
    model.program(ResolverModel.range_write_sequence(5, 0x003, 0x005, 11, 7))
    expect(model.lookup(0, 0x10005, 0xFFFF, 0), Result(False, 0x20005, 0x1111), "lower start wins")
    expect(model.lookup(0, 0x10006, 0xFFFF, 0), Result(False, 0x30006, 0x2222), "end is inclusive")


def test_srgb_carry():
    model = basic_model(srgb_local=(0x00000, 0x2000))
    model.program(ResolverModel.range_write_sequence(0, 0x0000, 0x1FFF, 10, 5))
    model.program(ResolverModel.srgb_sequence(7, 0xFF000, 0x2000))
    model.program(ResolverModel.srgb_sequence(9, 0xFF000, 0x2000))
    expect(model.lookup(0, 0x1500, 0, 0), Result(True, reason="srgb carry"), "carry out of base plus index")
    expect(model.lookup(0, 0x0FFF, 0, 0), Result(False, 0xFFFFF, 0x1111), "largest label")
    model.program(ResolverModel.srgb_sequence(7, 0x10, 0x0FFF))
    expect(model.lookup(0, 0x0FFF, 0, 0).drop, True, "index at size")


def test_register_map():
    model = ResolverModel()
    expect(model.reg_read(ID), (ID_VALUE, OKAY), "id")
    expect(model.reg_read(ID + 3), (ID_VALUE, OKAY), "low address bits ignored")
    expect(model.reg_read(CONFIG), (0x40_08_40, OKAY), "config")
    expect(model.reg_read(WINDOW), (64, OKAY), "window reset")
    expect(model.reg_read(THRESHOLD), (0x3FF, OKAY), "threshold reset")
    expect(model.reg_read(0x0028), (0, SLVERR), "unmapped")
    expect(model.reg_read(0x1200), (0, SLVERR), "beyond srgb")
    expect(model.reg_write(CONTROL, 1, strobe=0x7), SLVERR, "partial strobe")
    expect(model.reg_read(CONTROL), (0, OKAY), "partial strobe has no effect")
    expect(model.reg_write(OP_ADDR, 0xFFFF_FFFF), OKAY, "op address")
    expect(model.reg_read(OP_ADDR), (0x0007_00FF, OKAY), "op address fields")
    expect(model.reg_write(OP_CMD, 0), SLVERR, "range entry 127")
    expect(model.reg_read(OP_CMD), (0x100, OKAY), "last operation failed")


def test_srgb_staging():
    model = ResolverModel()
    model.program([(SRGB_BASE + 8 * 4, 0x1234)])
    expect(model.reg_read(SRGB_BASE + 8 * 4), (0, OKAY), "staged base not visible")
    model.program([(SRGB_SIZE + 8 * 4, 0x55)])
    expect(model.reg_read(SRGB_BASE + 8 * 4), (0x1234, OKAY), "base written with size")
    model.program([(SRGB_BASE + 8 * 5, 0x777), (SRGB_SIZE + 8 * 4, 0x66)])
    expect(model.reg_read(SRGB_BASE + 8 * 4), (0x1234, OKAY), "size alone keeps base")
    model.program([(SRGB_SIZE + 8 * 5, 0x10)])
    expect(model.reg_read(SRGB_BASE + 8 * 5), (0x777, OKAY), "staging kept over another entry's size")


def test_srgb_staging_resets():
    model = ResolverModel()
    model.program([(SRGB_BASE + 8 * 4, 0x1234)])
    model.reset_register_domain()
    model.program([(SRGB_SIZE + 8 * 4, 0x55)])
    expect(model.reg_read(SRGB_BASE + 8 * 4), (0x1234, OKAY), "staged base kept over register reset")

    # a core reset empties the staging register
    model.program([(SRGB_BASE + 8 * 4, 0x4321)])
    model.core_in_reset = True
    model.reset_core_domain()
    model.core_in_reset = False
    model.program([(SRGB_SIZE + 8 * 4, 0x66)])
    expect(model.reg_read(SRGB_BASE + 8 * 4), (0x1234, OKAY), "staged base emptied by core reset")


def test_resets():
    model = basic_model()
    model.program([(WINDOW, 9), (CONTROL, 1), (THRESHOLD, 5)])
    model.capture_temperature(6)
    expect(model.reg_read(STATUS), (4, OKAY), "alarm in status")

    # core reset alone
    model.core_in_reset = True
    expect(model.reg_read(WINDOW)[1], SLVERR, "core register during core reset")
    expect(model.reg_write(OP_CMD, 6), SLVERR, "operation during core reset")
    expect(model.reg_read(OP_CMD), (0x106, OKAY), "refused operation in OP_CMD during core reset")
    expect(model.reg_read(STATUS), (5, OKAY), "status during core reset")
    model.reset_core_domain()
    model.core_in_reset = False
    expect(model.reg_read(WINDOW), (64, OKAY), "window after core reset")
    expect(model.reg_read(SRGB_SIZE + 8 * 7), (0, OKAY), "srgb size cleared")
    expect(model.reg_read(SRGB_BASE + 8 * 7), (0x20000, OKAY), "srgb base kept")
    model.program([(OP_ADDR, 0), (OP_CMD, RANGE_READ)])
    expect(model.op_data[:3], [0, 0xFF, 10 | (5 << 8)], "range fields kept, valid cleared")
    model.program([(OP_CMD, LOCAL_SRGB_READ)])
    expect(model.op_data[:2], [0, 0], "local srgb cleared")
    model.program([(OP_ADDR, 5), (OP_CMD, HEADER_READ)])
    expect(model.op_data[0], header_word(3, 2, True), "header kept")

    # register reset alone
    model.reset_register_domain()
    expect(model.reg_read(CONTROL), (0, OKAY), "control cleared")
    expect(model.reg_read(TEMP), (0, OKAY), "temperature cleared")
    expect(model.reg_read(OP_DATA), (0, OKAY), "op data cleared")


def test_sensor_alternates():
    model = ResolverModel()
    expect(model.start_conversion(), None, "no conversion while disabled")
    model.program([(CONTROL, 1)])
    expect(model.start_conversion(), SELECT_TEMPERATURE, "first conversion is temperature")
    expect(model.start_conversion(), None, "no start while converting")
    model.end_conversion(300, 700)
    expect(model.start_conversion(), SELECT_VOLTAGE, "then voltage")
    model.end_conversion(301, 701)
    expect(model.reg_read(TEMP), (0x1_0000 | 300, OKAY), "temperature code")
    expect(model.reg_read(VOLTAGE), (0x1_0000 | 701, OKAY), "voltage code")


def test_sensor_reset_in_conversion():
    # reset before the start, during the conversion and after its end, for either select
    for conversions_before in range(2):
        for reset_point in ("before start", "converting", "after end"):
            what = f"reset {reset_point} of conversion {conversions_before}"
            model = ResolverModel()
            model.program([(CONTROL, 1)])
            for _ in range(conversions_before):
                model.start_conversion()
                model.end_conversion(100, 600)
            if reset_point != "before start":
                model.start_conversion()
            if reset_point == "after end":
                model.end_conversion(101, 601)
            model.reset_register_domain()
            expect(model.end_conversion(1001, 1002), None, f"{what}: code of the old conversion dropped")
            expect(model.reg_read(TEMP), (0, OKAY), f"{what}: TEMP cleared")
            expect(model.reg_read(VOLTAGE), (0, OKAY), f"{what}: VOLTAGE cleared")
            expect(model.start_conversion(), None, f"{what}: no conversion until enabled again")
            model.program([(CONTROL, 1)])
            expect(model.start_conversion(), SELECT_TEMPERATURE, f"{what}: temperature first")
            model.end_conversion(200, 800)
            expect(model.reg_read(VOLTAGE), (0, OKAY), f"{what}: VOLTAGE waits for its own conversion")
            expect(model.start_conversion(), SELECT_VOLTAGE, f"{what}: voltage second")
            model.end_conversion(201, 801)
            expect(model.reg_read(TEMP), (0x1_0000 | 200, OKAY), f"{what}: new temperature")
            expect(model.reg_read(VOLTAGE), (0x1_0000 | 801, OKAY), f"{what}: new voltage")


def test_readback_abandoned():
    model = basic_model()
    model.program([(OP_DATA, 0xDEAD), (OP_ADDR, 3 | (2 << 16))])
    expect(model.reg_write(OP_CMD, MEMBER_READ, free_slot=False), SLVERR, "no free slot")
    expect(model.op_data[0], 0xDEAD, "op data unchanged")
    expect(model.reg_write(OP_CMD, MEMBER_READ), OKAY, "free slot")
    expect(model.op_data[1], member_word(0x2222, 3, 9, True), "member read")


# alarm hysteresis
def alarm_model(threshold, hysteresis):
    model = ResolverModel()
    model.program([(CONTROL, 1), (THRESHOLD, threshold), (HYSTERESIS, hysteresis)])
    return model


def expect_alarm(model, level, what):
    expect(model.alarm(), level, what)
    expect(model.reg_read(STATUS), (level << 2, OKAY), f"{what}, STATUS[2]")


def follow_codes(model, steps, what):
    for code, level in steps:
        model.capture_temperature(code)
        expect_alarm(model, level, f"{what}, code {code}")


def test_hysteresis_register():
    model = ResolverModel()
    expect(model.reg_read(HYSTERESIS), (0, OKAY), "hysteresis reset")
    expect(model.reg_write(HYSTERESIS, 0xFFFF_FFFF), OKAY, "hysteresis write")
    expect(model.reg_read(HYSTERESIS), (0x3FF, OKAY), "hysteresis bits")
    expect(model.reg_write(HYSTERESIS, 0xFFFF_FC05), OKAY, "hysteresis write, upper bits set")
    expect(model.reg_read(HYSTERESIS), (5, OKAY), "hysteresis upper bits ignored")
    expect(model.reg_read(HYSTERESIS + 3), (5, OKAY), "hysteresis low address bits ignored")
    expect(model.reg_read(THRESHOLD), (0x3FF, OKAY), "threshold apart from hysteresis")
    for strobe in range(15):
        expect(model.reg_write(HYSTERESIS, 0x2AA, strobe=strobe), SLVERR, f"partial strobe {strobe:04b}")
    expect(model.reg_read(HYSTERESIS), (5, OKAY), "partial strobes have no effect")
    for address in (0x0080, 0x0088):
        expect(model.reg_read(address), (0, SLVERR), f"0x{address:04x} unmapped")
        expect(model.reg_write(address, 0xFFFF_FFFF), SLVERR, f"write of 0x{address:04x}")

    # register domain only
    model.core_in_reset = True
    expect(model.reg_read(HYSTERESIS), (5, OKAY), "hysteresis during core reset")
    expect(model.reg_write(HYSTERESIS, 6), OKAY, "hysteresis write during core reset")
    model.reset_core_domain()
    model.core_in_reset = False
    expect(model.reg_read(HYSTERESIS), (6, OKAY), "hysteresis kept over core reset")
    model.reset_register_domain()
    expect(model.reg_read(HYSTERESIS), (0, OKAY), "hysteresis cleared by register reset")


def test_clear_level():
    for threshold, hysteresis, level in ((400, 5, 395), (400, 0, 400), (20, 19, 1), (20, 20, 0), (20, 21, 0),
                                         (0, 0, 0), (0, 1, 0), (0, 0x3FF, 0), (0x3FF, 0, 0x3FF),
                                         (0x3FF, 1, 0x3FE), (0x3FF, 0x3FF, 0)):
        model = alarm_model(threshold, hysteresis)
        expect(model.clear_level(), level, f"clear level, threshold {threshold} hysteresis {hysteresis}")


def test_alarm_boundaries():
    model = alarm_model(400, 5)
    follow_codes(model, [(390, 0), (400, 0), (401, 1), (405, 1), (400, 1), (399, 1), (398, 1), (397, 1),
                         (396, 1), (395, 0)], "threshold 400 hysteresis 5")
    follow_codes(model, [(398, 0), (400, 0), (401, 1), (394, 0), (405, 1), (396, 1)], "from below")


def test_alarm_floor():
    model = alarm_model(20, 19)
    follow_codes(model, [(21, 1), (2, 1), (1, 0)], "threshold 20 hysteresis 19")
    for hysteresis in (20, 21, 0x3FF):
        model = alarm_model(20, hysteresis)
        follow_codes(model, [(21, 1), (1, 1), (0, 0)], f"threshold 20 hysteresis {hysteresis}")
    for hysteresis in (0, 1, 0x3FF):
        model = alarm_model(0, hysteresis)
        follow_codes(model, [(0, 0), (1, 1), (0x3FF, 1), (0, 0)], f"threshold 0 hysteresis {hysteresis}")


def test_alarm_top_threshold():
    model = alarm_model(0x3FE, 0)
    follow_codes(model, [(0x3FE, 0), (0x3FF, 1)], "threshold 0x3FE")
    model.program([(HYSTERESIS, 1), (THRESHOLD, 0x3FF)])
    expect_alarm(model, 1, "threshold 0x3FF, clear level 0x3FE")
    model.program([(HYSTERESIS, 0)])
    expect_alarm(model, 0, "threshold 0x3FF, clear level 0x3FF")
    model.program([(HYSTERESIS, 0x3FF)])
    follow_codes(model, [(0x3FE, 0), (0x3FF, 0)], "threshold 0x3FF never sets")


def test_alarm_register_writes():
    model = alarm_model(400, 5)
    follow_codes(model, [(405, 1), (398, 1)], "set")
    for register, value, level in ((HYSTERESIS, 10, 1), (HYSTERESIS, 3, 1), (HYSTERESIS, 2, 0),
                                   (HYSTERESIS, 5, 0)):
        expect(model.reg_write(register, value), OKAY, "write")
        expect_alarm(model, level, f"hysteresis {value} at code 398")
    follow_codes(model, [(405, 1), (398, 1)], "set again")
    for register, value, level in ((THRESHOLD, 402, 1), (THRESHOLD, 403, 0), (THRESHOLD, 398, 0),
                                   (THRESHOLD, 397, 1), (THRESHOLD, 400, 1)):
        expect(model.reg_write(register, value), OKAY, "write")
        expect_alarm(model, level, f"threshold {value} at code 398")

    # a refused write that would clear the alarm
    for strobe in range(15):
        expect(model.reg_write(HYSTERESIS, 0, strobe=strobe), SLVERR, f"partial strobe {strobe:04b}")
    expect_alarm(model, 1, "after partial strobes")


def test_alarm_resets():
    model = alarm_model(400, 5)
    follow_codes(model, [(405, 1), (398, 1)], "set")
    model.core_in_reset = True
    expect(model.reg_read(STATUS), (5, OKAY), "alarm kept during core reset")
    model.reset_core_domain()
    model.core_in_reset = False
    expect_alarm(model, 1, "alarm kept over core reset")
    model.reset_register_domain()
    expect_alarm(model, 0, "alarm cleared by register reset")
    expect(model.reg_read(HYSTERESIS), (0, OKAY), "hysteresis after register reset")
    expect(model.reg_read(THRESHOLD), (0x3FF, OKAY), "threshold after register reset")
    model.program([(HYSTERESIS, 7), (THRESHOLD, 400)])
    expect_alarm(model, 0, "no code since register reset")
    model.program([(CONTROL, 1)])
    follow_codes(model, [(398, 0), (401, 1), (394, 1), (393, 0)], "hysteresis 7 after register reset")


def test_alarm_random_walk():
    generator = random.Random(11)
    for hysteresis_limit in (0, 12, 0x3FF):
        model = alarm_model(400, 0)
        threshold = 400
        hysteresis = 0
        alarm = 0
        for step in range(2000):
            choice = generator.randrange(6)
            if choice == 0:
                threshold = generator.randrange(390, 411)
                model.program([(THRESHOLD, threshold)])
            elif choice == 1:
                hysteresis = generator.randint(0, hysteresis_limit)
                model.program([(HYSTERESIS, hysteresis)])
            else:
                model.capture_temperature(generator.randrange(380, 416))
            code = model.temperature
            if code is not None:
                clear_level = threshold - hysteresis if hysteresis <= threshold else 0
                alarm = int(code > clear_level) if alarm else int(code > threshold)
            what = f"step {step}, limit {hysteresis_limit}"
            expect(model.alarm(), alarm, what)

            # with no hysteresis the alarm is that of release 1.0
            if hysteresis == 0:
                expect(model.alarm(), int(code is not None and code > threshold), f"{what}, hysteresis 0")

            # evaluating again without a change keeps the alarm
            model.update_alarm()
            expect(model.alarm(), alarm, f"{what}, evaluated again")


def test_forced_counter():
    model = ResolverModel()
    for _ in range(0x10005):
        model.record_forced_slot(3)
    expect(model.reg_read(FORCED + 12), (0xFFFF, OKAY), "forced saturates")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    global BAD_INPUT
    BAD_INPUT = "--bad-input" in sys.argv
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(TESTS) - failures} of {len(TESTS)} model tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
