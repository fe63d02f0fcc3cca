import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from kohala_ob import (  # noqa: E402
    BAND, BOOK_FULL, BUY, CANCEL, FILL, FILL_CANCEL, FILL_DONE, FILL_REST, INSTRUMENT, IOC,
    LEVEL_FULL, LIMIT, MARKET, PURGE, QUANTITY, REJECT, REST, SELL, TICK, TYPE,
    InstrumentConfig, KohalaOB, Order, Report, Top, pack_frame, tick_fields, unpack_frame,
)
import gen_cases  # noqa: E402

ID0 = 0x1234
ID1 = 0x0777


def configured(config0=None, config1=None, levels=24):
    core = KohalaOB(levels)
    config0 = config0 or InstrumentConfig.make(ID0)
    config1 = config1 or InstrumentConfig.make(ID1)
    core.shift_frame(pack_frame(config0, config1))
    assert core.update() == []
    return core


def kinds(reports):
    return [report.kind for report in reports]


class Builder:
    def __init__(self, core):
        self.core = core
        self.next_id = 1

    def send(self, quantity, price, side=BUY, instrument=ID0, order_type=0, order_id=None):
        if order_id is None:
            order_id = self.next_id
            self.next_id += 1
        order = Order(order_id, quantity, price, instrument, side, order_type)
        return self.core.submit(order)

    def buy(self, quantity, price, **options):
        return self.send(quantity, price, BUY, **options)

    def sell(self, quantity, price, **options):
        return self.send(quantity, price, SELL, **options)


class RecordTest(unittest.TestCase):
    def test_order_fields(self):
        order = Order(0xDEADBEEF, 0xABCDEF, 0x89ABCDEF, 0x1357, SELL, MARKET, 0x5A, 0x1FFF)
        word = order.pack()
        self.assertEqual(word & 0xFFFFFFFF, 0xDEADBEEF)
        self.assertEqual((word >> 32) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((word >> 56) & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual((word >> 88) & 0xFF, 0x5A)
        self.assertEqual((word >> 96) & 0xFFFF, 0x1357)
        self.assertEqual((word >> 112) & 1, 1)
        self.assertEqual((word >> 113) & 3, 2)
        self.assertEqual(word >> 115, 0x1FFF)
        self.assertEqual(Order.unpack(word), order)

    def test_report_fields_carry_index_not_id(self):
        report = Report(FILL_REST, 1, SELL, 0x11111111, 0x22222222, 0x33333333, 0x444444)
        word = report.pack()
        self.assertEqual(word & 0xFFFFFFFF, 0x11111111)
        self.assertEqual((word >> 32) & 0xFFFFFFFF, 0x22222222)
        self.assertEqual((word >> 64) & 0xFFFFFFFF, 0x33333333)
        self.assertEqual((word >> 96) & 0xFFFFFF, 0x444444)
        self.assertEqual((word >> 120) & 1, 1)
        self.assertEqual((word >> 121) & 1, 1)
        self.assertEqual((word >> 122) & 7, FILL_REST)
        self.assertEqual(word >> 125, 0)
        self.assertLess(word, 1 << 128)
        self.assertEqual(Report.unpack(word), report)

    def test_top_fields(self):
        word = Top(0x01020304, 0x0A0B0C0D, 32).pack(1, SELL, 0xBEEF)
        self.assertEqual(word & 0xFFFFFFFF, 0x01020304)
        self.assertEqual((word >> 32) & 0xFFFFFFFF, 0x0A0B0C0D)
        self.assertEqual((word >> 64) & 0x7F, 32)
        self.assertEqual((word >> 71) & 1, 1)
        self.assertEqual((word >> 72) & 1, 1)
        self.assertEqual((word >> 73) & 0x7F, 0)
        self.assertEqual(word >> 80, 0xBEEF)

    def test_frame_layout(self):
        config0 = InstrumentConfig(1, 0xABCD, 7, 9000, 3, 0x11111111, 0x22222222)
        config1 = InstrumentConfig(0, 0x0102, 1, 2, 31, 0xFFFFFFFF, 5)
        frame = pack_frame(config0, config1)
        self.assertEqual(frame & 1, 1)
        self.assertEqual((frame >> 1) & 0xFFFF, 0xABCD)
        self.assertEqual((frame >> 17) & 0xFFFFFFFF, 7)
        self.assertEqual((frame >> 49) & 0xFFFFFFFF, 9000)
        self.assertEqual((frame >> 81) & 0x1F, 3)
        self.assertEqual((frame >> 86) & 0xFFFFFFFF, 0x11111111)
        self.assertEqual((frame >> 118) & 0xFFFFFFFF, 0x22222222)
        self.assertEqual((frame >> 150) & 1, 0)
        self.assertEqual((frame >> 151) & 0xFFFF, 0x0102)
        self.assertEqual((frame >> 231) & 0x1F, 31)
        self.assertLess(frame, 1 << 300)
        self.assertEqual(unpack_frame(frame), [config0, config1])

    def test_chain_takes_bit_zero_first(self):
        core = KohalaOB()
        core.shift_frame(0b1011)
        self.assertEqual(core.chain, 0b1011)
        core.shift_bit(1)
        self.assertEqual(core.chain, (0b1011 >> 1) | (1 << 299))

    def test_tick_encoding(self):
        self.assertEqual(tick_fields(1), (0, 1, 0xFFFFFFFF))
        self.assertEqual(tick_fields(3), (0, 0xAAAAAAAB, 0x55555555))
        self.assertEqual(tick_fields(12), (2, 0xAAAAAAAB, 0x55555555))
        self.assertEqual(tick_fields(8), (3, 1, 0xFFFFFFFF))


class IngressTest(unittest.TestCase):
    def test_reason_priority(self):
        core = configured(InstrumentConfig.make(ID0, 100, 200, tick=5))
        orders = Builder(core)
        self.assertEqual(orders.buy(0, 1, instrument=0x9999, order_type=3)[0].resting_id, INSTRUMENT)
        self.assertEqual(orders.buy(0, 1, order_type=3)[0].resting_id, TYPE)
        self.assertEqual(orders.buy(0, 1)[0].resting_id, QUANTITY)
        self.assertEqual(orders.buy(1, 99)[0].resting_id, BAND)
        self.assertEqual(orders.buy(1, 101)[0].resting_id, TICK)
        self.assertEqual(kinds(orders.buy(1, 100)), [REST])

    def test_reject_report_contents(self):
        core = configured()
        report = core.submit(Order(77, 0, 12345, ID1, SELL, IOC))[0]
        self.assertEqual(report, Report(REJECT, 1, SELL, 77, QUANTITY, 12345, 0))
        report = core.submit(Order(78, 9, 555, 0x4444, SELL, LIMIT))[0]
        self.assertEqual(report, Report(REJECT, 0, SELL, 78, INSTRUMENT, 555, 9))

    def test_band_edges_inclusive(self):
        core = configured(InstrumentConfig.make(ID0, 1000, 2000))
        orders = Builder(core)
        self.assertEqual(orders.buy(1, 999)[0].resting_id, BAND)
        self.assertEqual(kinds(orders.buy(1, 1000)), [REST])
        self.assertEqual(kinds(orders.sell(1, 2000)), [REST])
        self.assertEqual(orders.sell(1, 2001)[0].resting_id, BAND)

    def test_tick_three(self):
        core = configured(InstrumentConfig.make(ID0, tick=3))
        orders = Builder(core)
        self.assertEqual(orders.buy(1, 4)[0].resting_id, TICK)
        self.assertEqual(orders.buy(1, 5)[0].resting_id, TICK)
        self.assertEqual(kinds(orders.buy(1, 6)), [REST])
        self.assertEqual(kinds(orders.buy(1, 0xFFFFFFFF)), [REST])
        self.assertEqual(orders.buy(1, 0xFFFFFFFE)[0].resting_id, TICK)

    def test_tick_twelve(self):
        core = configured(InstrumentConfig.make(ID0, tick=12))
        orders = Builder(core)
        self.assertEqual(orders.buy(1, 6)[0].resting_id, TICK)
        self.assertEqual(orders.buy(1, 8)[0].resting_id, TICK)
        self.assertEqual(orders.buy(1, 18)[0].resting_id, TICK)
        self.assertEqual(kinds(orders.buy(1, 24)), [REST])
        self.assertEqual(kinds(orders.buy(1, 12 * 1000003)), [REST])

    def test_market_skips_band_and_tick(self):
        core = configured(InstrumentConfig.make(ID0, 100, 200, tick=7))
        orders = Builder(core)
        self.assertEqual(orders.sell(5, 105)[0].kind, REST)
        report = orders.buy(3, 3, order_type=MARKET)[0]
        self.assertEqual(report, Report(FILL_DONE, 0, BUY, 2, 1, 105, 3))
        self.assertEqual(orders.buy(3, 3, order_type=IOC)[0].resting_id, BAND)
        report = orders.sell(4, 0xFFFFFFFF, order_type=MARKET)[0]
        self.assertEqual(report, Report(CANCEL, 0, SELL, 4, 0, 0xFFFFFFFF, 4))

    def test_unknown_and_disabled_instrument_go_to_index_zero(self):
        config1 = InstrumentConfig.make(ID1, enable=0)
        core = configured(config1=config1)
        report = core.submit(Order(5, 1, 1, ID1, BUY))[0]
        self.assertEqual((report.kind, report.index, report.resting_id), (REJECT, 0, INSTRUMENT))

    def test_same_id_index_zero_wins(self):
        core = configured(InstrumentConfig.make(ID0), InstrumentConfig.make(ID0))
        self.assertEqual(core.submit(Order(5, 1, 1, ID0))[0].index, 0)


class MatchingTest(unittest.TestCase):
    def test_r1_sweep_over_two_levels(self):
        core = configured()
        orders = Builder(core)
        for name in (11, 12, 13):
            orders.sell(5, 100, order_id=name)
        orders.sell(5, 101, order_id=14)
        reports = orders.buy(20, 101, order_id=20)
        self.assertEqual(reports, [
            Report(FILL, 0, BUY, 20, 11, 100, 5),
            Report(FILL, 0, BUY, 20, 12, 100, 5),
            Report(FILL, 0, BUY, 20, 13, 100, 5),
            Report(FILL_DONE, 0, BUY, 20, 14, 101, 5),
        ])
        self.assertEqual(core.tops()[1], Top())

    def test_r2_join_on_deleted_level(self):
        core = configured()
        orders = Builder(core)
        orders.sell(10, 100, order_id=1)
        orders.sell(7, 101, order_id=2)
        self.assertEqual(orders.buy(10, 100, order_id=3), [Report(FILL_DONE, 0, BUY, 3, 1, 100, 10)])
        self.assertEqual(orders.sell(5, 100, order_id=4), [Report(REST, 0, SELL, 4, 0, 100, 5)])
        self.assertEqual(core.tops()[1], Top(100, 5, 1))
        self.assertEqual(orders.buy(6, 101, order_id=5), [
            Report(FILL, 0, BUY, 5, 4, 100, 5),
            Report(FILL_DONE, 0, BUY, 5, 2, 101, 1),
        ])

    def test_r2_mirror(self):
        core = configured()
        orders = Builder(core)
        orders.buy(10, 100, order_id=1)
        self.assertEqual(orders.sell(10, 100, order_id=2), [Report(FILL_DONE, 0, SELL, 2, 1, 100, 10)])
        self.assertEqual(orders.buy(5, 100, order_id=3), [Report(REST, 0, BUY, 3, 0, 100, 5)])
        self.assertEqual(orders.sell(5, 99, order_id=4), [Report(FILL_DONE, 0, SELL, 4, 3, 100, 5)])

    def test_r3_one_fill_then_rest(self):
        core = configured()
        orders = Builder(core)
        orders.sell(10, 100, order_id=1)
        self.assertEqual(orders.buy(15, 100, order_id=2), [Report(FILL_REST, 0, BUY, 2, 1, 100, 10)])
        self.assertEqual(core.tops()[:2], [Top(100, 5, 1), Top()])
        self.assertEqual(orders.sell(10, 100, order_id=3), [Report(FILL_REST, 0, SELL, 3, 2, 100, 5)])
        self.assertEqual(core.tops()[:2], [Top(), Top(100, 5, 1)])

    def test_r4_ioc_single_report(self):
        core = configured()
        orders = Builder(core)
        orders.sell(10, 100, order_id=1)
        self.assertEqual(orders.buy(15, 100, order_type=IOC, order_id=2),
                         [Report(FILL_CANCEL, 0, BUY, 2, 1, 100, 10)])
        self.assertEqual(core.tops()[:2], [Top(), Top()])

    def test_partial_fill_keeps_time_priority(self):
        core = configured()
        orders = Builder(core)
        orders.sell(20, 100, order_id=1)
        orders.sell(4, 100, order_id=2)
        for order_id in (3, 4, 5):
            self.assertEqual(orders.buy(5, 100, order_id=order_id),
                             [Report(FILL_DONE, 0, BUY, order_id, 1, 100, 5)])
        self.assertEqual(core.tops()[1], Top(100, 9, 2))
        self.assertEqual(orders.buy(7, 100, order_id=6), [
            Report(FILL, 0, BUY, 6, 1, 100, 5),
            Report(FILL_DONE, 0, BUY, 6, 2, 100, 2),
        ])

    def test_market_sweep_cancels_residual(self):
        core = configured()
        orders = Builder(core)
        orders.buy(3, 50, order_id=1)
        orders.buy(4, 52, order_id=2)
        reports = orders.sell(10, 0, order_type=MARKET, order_id=3)
        self.assertEqual(reports, [
            Report(FILL, 0, SELL, 3, 2, 52, 4),
            Report(FILL_CANCEL, 0, SELL, 3, 1, 50, 3),
        ])

    def test_limit_sweep_rests_at_own_price(self):
        core = configured()
        orders = Builder(core)
        orders.buy(3, 50, order_id=1)
        orders.buy(4, 52, order_id=2)
        reports = orders.sell(10, 51, order_id=3)
        self.assertEqual(reports, [Report(FILL_REST, 0, SELL, 3, 2, 52, 4)])
        self.assertEqual(core.tops()[:2], [Top(50, 3, 1), Top(51, 6, 1)])

    def test_instruments_are_separate(self):
        core = configured()
        orders = Builder(core)
        orders.sell(5, 100, instrument=ID0)
        reports = orders.buy(5, 100, instrument=ID1)
        self.assertEqual(reports[0].kind, REST)
        self.assertEqual(reports[0].index, 1)


class LimitTest(unittest.TestCase):
    def test_r5_level_full(self):
        core = configured()
        orders = Builder(core)
        for _ in range(32):
            self.assertEqual(kinds(orders.buy(2, 100)), [REST])
        before = core.tops()
        self.assertEqual(orders.buy(2, 100, order_id=99), [Report(REJECT, 0, BUY, 99, LEVEL_FULL, 100, 2)])
        self.assertEqual(core.tops(), before)
        self.assertEqual(before[0], Top(100, 64, 32))
        self.assertEqual(kinds(orders.buy(2, 100, order_type=IOC)), [CANCEL])
        reports = orders.sell(64, 100)
        self.assertEqual(kinds(reports), [FILL] * 31 + [FILL_DONE])
        self.assertEqual([report.resting_id for report in reports], list(range(1, 33)))

    def test_level_depth_follows_levels(self):
        core = configured(levels=16)
        orders = Builder(core)
        for _ in range(48):
            orders.sell(1, 10)
        self.assertEqual(orders.sell(1, 10)[0].resting_id, LEVEL_FULL)

    def test_book_full_and_eviction(self):
        core = configured()
        orders = Builder(core)
        for step in range(24):
            orders.buy(1, 300 - 2 * step, order_id=100 + step)
        orders.buy(2, 254, order_id=200)
        orders.buy(3, 254, order_id=201)
        self.assertEqual(orders.buy(1, 252, order_id=5), [Report(REJECT, 0, BUY, 5, BOOK_FULL, 252, 1)])
        self.assertEqual(kinds(orders.buy(1, 254)), [REST])
        self.assertEqual(orders.buy(7, 299, order_id=6), [
            Report(PURGE, 0, BUY, 0, 123, 254, 1),
            Report(PURGE, 0, BUY, 0, 200, 254, 2),
            Report(PURGE, 0, BUY, 0, 201, 254, 3),
            Report(PURGE, 0, BUY, 0, 1, 254, 1),
            Report(REST, 0, BUY, 6, 0, 299, 7),
        ])
        self.assertEqual(orders.buy(1, 255, order_id=7)[0].resting_id, BOOK_FULL)

    def test_eviction_after_one_fill(self):
        core = configured()
        orders = Builder(core)
        for step in range(24):
            orders.buy(1, 300 - 2 * step, order_id=100 + step)
        orders.sell(5, 305, order_id=50)
        reports = orders.buy(8, 305, order_id=51)
        self.assertEqual(reports, [
            Report(PURGE, 0, BUY, 0, 123, 254, 1),
            Report(FILL_REST, 0, BUY, 51, 50, 305, 5),
        ])
        self.assertEqual(core.tops()[:2], [Top(305, 3, 1), Top()])

    def test_eviction_after_several_fills(self):
        core = configured()
        orders = Builder(core)
        for step in range(24):
            orders.buy(1, 300 - 2 * step, order_id=100 + step)
        orders.sell(5, 305, order_id=50)
        orders.sell(2, 306, order_id=51)
        reports = orders.buy(9, 306, order_id=52)
        self.assertEqual(reports, [
            Report(FILL, 0, BUY, 52, 50, 305, 5),
            Report(PURGE, 0, BUY, 0, 123, 254, 1),
            Report(FILL_REST, 0, BUY, 52, 51, 306, 2),
        ])

    def test_every_level_full_at_sixteen_levels(self):
        core = configured(levels=16)
        orders = Builder(core)
        for step in range(16):
            for number in range(48):
                orders.buy(1 + number, 900 - 2 * step, order_id=1000 * (step + 1) + number)
        before = core.tops()
        self.assertEqual(before[0], Top(900, 48 * 49 // 2, 48))
        for step in range(16):
            self.assertEqual(orders.buy(5, 900 - 2 * step, order_id=7), [
                Report(REJECT, 0, BUY, 7, LEVEL_FULL, 900 - 2 * step, 5)])
        self.assertEqual(orders.buy(5, 869, order_id=8)[0].resting_id, BOOK_FULL)
        self.assertEqual(core.tops(), before)
        reports = orders.buy(3, 901, order_id=9)
        self.assertEqual(kinds(reports), [PURGE] * 48 + [REST])
        self.assertEqual([report.resting_id for report in reports[:-1]], list(range(16000, 16048)))
        self.assertEqual(core.engines[0].books[BUY].resting_count(), 15 * 48 + 1)

    def test_full_level_of_largest_quantities(self):
        core = configured(levels=16)
        orders = Builder(core)
        for _ in range(48):
            orders.sell(0xFFFFFF, 5000)
        top = core.tops()[1]
        self.assertEqual(top, Top(5000, 48 * 0xFFFFFF, 48))
        self.assertGreater(top.aggregate, 1 << 29)
        self.assertEqual((top.pack(0, SELL) >> 32) & 0xFFFFFFFF, 48 * 0xFFFFFF)
        reports = orders.buy(0xFFFFFF, 5000, order_type=MARKET)
        self.assertEqual(kinds(reports), [FILL_DONE])
        self.assertEqual(core.tops()[1], Top(5000, 47 * 0xFFFFFF, 47))

    def test_ask_side_full(self):
        core = configured()
        orders = Builder(core)
        for step in range(24):
            orders.sell(1, 500 + step, order_id=100 + step)
        self.assertEqual(orders.sell(1, 524, order_id=1)[0].resting_id, BOOK_FULL)
        self.assertEqual(kinds(orders.sell(1, 400, order_id=2)), [PURGE, REST])


class ConfigurationTest(unittest.TestCase):
    def test_r7_id_change_flushes_in_order(self):
        core = configured()
        orders = Builder(core)
        orders.buy(1, 90, order_id=1)
        orders.buy(2, 95, order_id=2)
        orders.buy(3, 95, order_id=3)
        orders.sell(4, 101, order_id=4)
        orders.sell(5, 100, order_id=5)
        orders.sell(6, 5, instrument=ID1, order_id=6)
        core.shift_frame(pack_frame(InstrumentConfig.make(0x2222), InstrumentConfig.make(ID1)))
        self.assertEqual(core.update(), [
            Report(PURGE, 0, BUY, 0, 2, 95, 2),
            Report(PURGE, 0, BUY, 0, 3, 95, 3),
            Report(PURGE, 0, BUY, 0, 1, 90, 1),
            Report(PURGE, 0, SELL, 0, 5, 100, 5),
            Report(PURGE, 0, SELL, 0, 4, 101, 4),
        ])
        self.assertEqual(kinds(orders.buy(5, 100, instrument=0x2222)), [REST])
        self.assertEqual(orders.buy(1, 100, instrument=ID0)[0].resting_id, INSTRUMENT)
        self.assertEqual(core.tops()[3], Top(5, 6, 1))

    def test_r7_disable_flushes(self):
        core = configured()
        orders = Builder(core)
        orders.sell(3, 7, instrument=ID1, order_id=1)
        core.shift_frame(pack_frame(InstrumentConfig.make(ID0), InstrumentConfig.make(ID1, enable=0)))
        self.assertEqual(core.update(), [Report(PURGE, 1, SELL, 0, 1, 7, 3)])
        self.assertEqual(orders.buy(1, 7, instrument=ID1)[0].index, 0)

    def test_r7_tick_change_keeps_book(self):
        core = configured()
        orders = Builder(core)
        orders.sell(3, 8, order_id=1)
        core.shift_frame(pack_frame(InstrumentConfig.make(ID0, tick=3), InstrumentConfig.make(ID1)))
        self.assertEqual(core.update(), [])
        self.assertEqual(orders.buy(1, 4)[0].resting_id, TICK)
        self.assertEqual(orders.buy(1, 9)[0].kind, FILL_DONE)

    def test_r8_ring_reset_alone(self):
        core = configured()
        orders = Builder(core)
        orders.sell(3, 8)
        core.ring_reset()
        self.assertEqual(core.commit(), [])
        self.assertEqual(core.tops()[1], Top(8, 3, 1))
        self.assertEqual(kinds(orders.buy(1, 8)), [FILL_DONE])
        self.assertEqual(core.update(), [Report(PURGE, 0, SELL, 0, 1, 8, 2)])
        self.assertEqual(orders.buy(1, 8, instrument=ID0)[0].resting_id, INSTRUMENT)

    def test_r6_r8_core_reset_alone(self):
        core = configured()
        orders = Builder(core)
        orders.sell(3, 8)
        orders.buy(3, 6, instrument=ID1)
        core.core_reset()
        self.assertEqual(core.tops(), [Top()] * 4)
        self.assertEqual(orders.buy(1, 8)[0].resting_id, INSTRUMENT)
        self.assertEqual(core.update(), [])
        self.assertEqual(kinds(orders.buy(1, 8)), [REST])
        self.assertEqual(kinds(orders.sell(1, 6, instrument=ID1)), [REST])

    def test_update_in_core_reset_is_committed_at_release(self):
        core = configured()
        orders = Builder(core)
        orders.sell(3, 8)
        core.enter_reset()
        core.shift_frame(pack_frame(InstrumentConfig.make(0x2222), InstrumentConfig.make(ID1)))
        self.assertEqual(core.update(), [])
        self.assertEqual(orders.buy(1, 8, instrument=0x2222)[0].resting_id, INSTRUMENT)
        self.assertEqual(core.leave_reset(), [])
        self.assertEqual(kinds(orders.buy(1, 8, instrument=0x2222)), [REST])
        self.assertEqual(orders.buy(1, 8, instrument=ID0)[0].resting_id, INSTRUMENT)

    def test_last_update_of_a_reset_holds(self):
        core = configured()
        orders = Builder(core)
        core.enter_reset()
        core.shift_frame(pack_frame(InstrumentConfig.make(ID0, tick=7), InstrumentConfig.make(ID1, enable=0)))
        core.update()
        core.shift_frame(pack_frame(InstrumentConfig.make(ID0, tick=5), InstrumentConfig.make(ID1)))
        core.update()
        self.assertEqual(core.leave_reset(), [])
        self.assertEqual(orders.buy(1, 14)[0].resting_id, TICK)
        self.assertEqual(kinds(orders.buy(1, 15)), [REST])
        self.assertEqual(kinds(orders.buy(1, 14, instrument=ID1)), [REST])
        self.assertEqual(core.leave_reset(), [])

    def test_update_before_core_reset_is_cleared(self):
        core = configured()
        orders = Builder(core)
        self.assertEqual(core.update(), [])
        self.assertEqual(core.core_reset(), [])
        self.assertEqual(orders.buy(1, 8)[0].resting_id, INSTRUMENT)

    def test_ring_reset_drops_a_held_commit(self):
        core = configured()
        orders = Builder(core)
        core.enter_reset()
        core.update()
        core.ring_reset()
        self.assertEqual(core.leave_reset(), [])
        self.assertEqual(orders.buy(1, 8)[0].resting_id, INSTRUMENT)

    def test_start_up_order_commits_at_release(self):
        core = configured()
        orders = Builder(core)
        core.enter_reset()
        core.ring_reset()
        core.shift_frame(pack_frame(InstrumentConfig.make(ID0), InstrumentConfig.make(ID1)))
        self.assertEqual(core.update(), [])
        self.assertEqual(orders.buy(1, 8)[0].resting_id, INSTRUMENT)
        self.assertEqual(core.leave_reset(), [])
        self.assertEqual(kinds(orders.buy(1, 8)), [REST])

    def test_commit_of_unchanged_frame(self):
        core = configured()
        orders = Builder(core)
        orders.sell(3, 8)
        self.assertEqual(core.update(), [])
        self.assertEqual(core.tops()[1], Top(8, 3, 1))


def history_entries(case):
    entries = []
    for word in case.history:
        marker = word >> 125
        if marker:
            entries.append(("mark", marker))
            continue
        book = (word >> 71) & 3
        top = Top(word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, (word >> 64) & 0x7F)
        entries.append(((word >> 96) & 0xFFFFF, book, top))
    return entries


class TopHistoryTest(unittest.TestCase):
    def started(self):
        case = gen_cases.Case("history", 16)
        gen_cases.start(case)
        return case

    def test_sweep_lists_the_top_after_every_fill(self):
        case = self.started()
        for quantity in (3, 4):
            case.sell(0, quantity, 100)
        case.sell(1, 5, 101)
        case.sell(0, 6, 102)
        start = len(case.history)
        case.buy(0, 9, 102)
        self.assertEqual(history_entries(case)[start:], [
            (case.orders, 1, Top(100, 4, 1)),
            (case.orders, 1, Top(102, 6, 1)),
            (case.orders, 1, Top(102, 4, 1)),
        ])

    def test_rest_after_fill_lists_both_books(self):
        case = self.started()
        case.sell(1, 2, 5000)
        start = len(case.history)
        case.buy(1, 7, 5000)
        self.assertEqual(history_entries(case)[start:], [
            (case.orders, 3, Top()),
            (case.orders, 2, Top(5000, 5, 1)),
        ])

    def test_flush_lists_the_top_after_every_purge(self):
        case = self.started()
        case.buy(0, 1, 90)
        case.buy(0, 2, 95)
        case.sell(0, 3, 110)
        orders = case.orders
        start = len(case.history)
        case.shift(InstrumentConfig.make(gen_cases.ID_OTHER), InstrumentConfig.make(gen_cases.ID1))
        case.update()
        self.assertEqual(history_entries(case)[start:], [
            (orders, 0, Top(90, 1, 1)),
            (orders, 0, Top()),
            (orders, 1, Top()),
        ])

    def test_core_reset_starts_from_empty_tops(self):
        case = self.started()
        case.sell(0, 3, 110)
        start = len(case.history)
        case.core_reset()
        self.assertEqual(history_entries(case)[start:], [("mark", 1)] + [
            (case.orders, book, Top()) for book in range(4)])

    def test_update_on_reset_edge_commits_after_release(self):
        case = self.started()
        case.sell(0, 3, 110)
        case.core_reset(flags=gen_cases.F_UPDATE_FIRST)
        self.assertEqual(case.model.config[0].instrument_id, gen_cases.ID0)
        self.assertEqual(case.steps[-1][0] >> 28, gen_cases.OP_CORE_RESET)

    def test_release_step_follows_the_held_update(self):
        case = self.started()
        case.core_reset(flags=gen_cases.F_STAY)
        self.assertEqual(case.model.config[0].enable, 0)
        case.core_release(gen_cases.F_UPDATE_BEFORE, offset=3)
        self.assertEqual(case.model.config[1].instrument_id, gen_cases.ID1)
        self.assertEqual(case.steps[-1][0], (gen_cases.OP_CORE_RELEASE << 28) | (gen_cases.F_UPDATE_BEFORE << 20) | 3)

    def test_rejected_order_leaves_no_entry(self):
        case = self.started()
        start = len(case.history)
        case.buy(0, 0, 100)
        case.buy(0, 5, 100, instrument=gen_cases.ID_UNKNOWN)
        self.assertEqual(case.history[start:], [])


if __name__ == "__main__":
    unittest.main()
