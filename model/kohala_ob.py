from collections import deque
from dataclasses import dataclass, field

# RECORD CODES
BUY = 0
SELL = 1

LIMIT = 0
IOC = 1
MARKET = 2
RESERVED_TYPE = 3

REJECT = 0
REST = 1
FILL = 2
FILL_DONE = 3
FILL_REST = 4
FILL_CANCEL = 5
CANCEL = 6
PURGE = 7

KIND_NAMES = ["REJECT", "REST", "FILL", "FILL_DONE", "FILL_REST", "FILL_CANCEL", "CANCEL", "PURGE"]

INSTRUMENT = 1
TYPE = 2
QUANTITY = 3
BAND = 4
TICK = 5
LEVEL_FULL = 6
BOOK_FULL = 7

ORDERS_PER_SIDE = 768
TOB_CREDITS = 4
FRAME_BITS = 300
INSTRUMENT_BITS = 150
MASK32 = 0xFFFFFFFF
MASK24 = 0xFFFFFF


def field_value(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class Order:
    order_id: int
    quantity: int
    price: int
    instrument: int
    side: int = BUY
    order_type: int = LIMIT
    session: int = 0
    reserved: int = 0

    def pack(self):
        word = self.order_id & MASK32
        word |= (self.quantity & MASK24) << 32
        word |= (self.price & MASK32) << 56
        word |= (self.session & 0xFF) << 88
        word |= (self.instrument & 0xFFFF) << 96
        word |= (self.side & 1) << 112
        word |= (self.order_type & 3) << 113
        word |= (self.reserved & 0x1FFF) << 115
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            order_id=field_value(word, 0, 32),
            quantity=field_value(word, 32, 24),
            price=field_value(word, 56, 32),
            session=field_value(word, 88, 8),
            instrument=field_value(word, 96, 16),
            side=field_value(word, 112, 1),
            order_type=field_value(word, 113, 2),
            reserved=field_value(word, 115, 13),
        )


@dataclass(frozen=True)
class Report:
    kind: int
    index: int
    side: int
    aggressor_id: int
    resting_id: int
    price: int
    quantity: int

    def pack(self):
        word = self.aggressor_id & MASK32
        word |= (self.resting_id & MASK32) << 32
        word |= (self.price & MASK32) << 64
        word |= (self.quantity & MASK24) << 96
        word |= (self.side & 1) << 120
        word |= (self.index & 1) << 121
        word |= (self.kind & 7) << 122
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            kind=field_value(word, 122, 3),
            index=field_value(word, 121, 1),
            side=field_value(word, 120, 1),
            aggressor_id=field_value(word, 0, 32),
            resting_id=field_value(word, 32, 32),
            price=field_value(word, 64, 32),
            quantity=field_value(word, 96, 24),
        )

    def __str__(self):
        return (f"{KIND_NAMES[self.kind]} index={self.index} side={self.side} "
                f"aggressor={self.aggressor_id} resting={self.resting_id} "
                f"price={self.price} quantity={self.quantity}")


@dataclass(frozen=True)
class Top:
    price: int = 0
    aggregate: int = 0
    count: int = 0

    def pack(self, index, side, sequence=0):
        word = self.price & MASK32
        word |= (self.aggregate & MASK32) << 32
        word |= (self.count & 0x7F) << 64
        word |= (side & 1) << 71
        word |= (index & 1) << 72
        word |= (sequence & 0xFFFF) << 80
        return word


# CONFIGURATION
def tick_fields(tick):
    if tick <= 0:
        raise ValueError("tick must be positive")
    shift = 0
    odd = tick
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    return shift, pow(odd, -1, 1 << 32), MASK32 // odd


@dataclass(frozen=True)
class InstrumentConfig:
    enable: int = 0
    instrument_id: int = 0
    band_low: int = 0
    band_high: int = 0
    tick_shift: int = 0
    tick_inverse: int = 0
    tick_limit: int = 0

    @classmethod
    def make(cls, instrument_id, band_low=0, band_high=MASK32, tick=1, enable=1):
        shift, inverse, limit = tick_fields(tick)
        return cls(enable, instrument_id, band_low, band_high, shift, inverse, limit)

    def pack(self):
        word = self.enable & 1
        word |= (self.instrument_id & 0xFFFF) << 1
        word |= (self.band_low & MASK32) << 17
        word |= (self.band_high & MASK32) << 49
        word |= (self.tick_shift & 0x1F) << 81
        word |= (self.tick_inverse & MASK32) << 86
        word |= (self.tick_limit & MASK32) << 118
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            enable=field_value(word, 0, 1),
            instrument_id=field_value(word, 1, 16),
            band_low=field_value(word, 17, 32),
            band_high=field_value(word, 49, 32),
            tick_shift=field_value(word, 81, 5),
            tick_inverse=field_value(word, 86, 32),
            tick_limit=field_value(word, 118, 32),
        )


def pack_frame(config0, config1):
    return config0.pack() | (config1.pack() << INSTRUMENT_BITS)


def unpack_frame(frame):
    mask = (1 << INSTRUMENT_BITS) - 1
    return [InstrumentConfig.unpack(frame & mask),
            InstrumentConfig.unpack((frame >> INSTRUMENT_BITS) & mask)]


# BOOKS
@dataclass
class Resting:
    order_id: int
    quantity: int
    session: int


@dataclass
class Level:
    price: int
    orders: deque = field(default_factory=deque)

    def aggregate(self):
        return sum(order.quantity for order in self.orders)


class Book:
    def __init__(self, side, levels, depth):
        self.side = side
        self.capacity = levels
        self.depth = depth
        self.levels = []

    def better(self, price, other):
        return price > other if self.side == BUY else price < other

    def best(self):
        return self.levels[0] if self.levels else None

    def top(self):
        if not self.levels:
            return Top()
        level = self.levels[0]
        return Top(level.price, level.aggregate(), len(level.orders))

    def find(self, price):
        for level in self.levels:
            if level.price == price:
                return level
        return None

    def insert(self, price):
        position = 0
        while position < len(self.levels) and not self.better(price, self.levels[position].price):
            position += 1
        level = Level(price)
        self.levels.insert(position, level)
        return level

    def resting_count(self):
        return sum(len(level.orders) for level in self.levels)


class Engine:
    def __init__(self, index, levels):
        self.index = index
        self.levels = levels
        self.depth = ORDERS_PER_SIDE // levels
        self.books = [Book(BUY, levels, self.depth), Book(SELL, levels, self.depth)]

    def clear(self):
        for book in self.books:
            book.levels = []

    def crosses(self, order, level):
        if order.order_type == MARKET:
            return True
        if order.side == BUY:
            return order.price >= level.price
        return order.price <= level.price

    def report(self, kind, order, resting_id=0, price=None, quantity=None):
        return Report(kind, self.index, order.side, order.order_id, resting_id,
                      order.price if price is None else price,
                      order.quantity if quantity is None else quantity)

    def reject(self, order, reason):
        return [self.report(REJECT, order, resting_id=reason)]

    def purge(self, side, level):
        return [Report(PURGE, self.index, side, 0, resting.order_id, level.price, resting.quantity)
                for resting in level.orders]

    def execute(self, order):
        own = self.books[order.side]
        opposite = self.books[1 - order.side]

        # sweep
        remaining = order.quantity
        fills = []
        while remaining and opposite.levels and self.crosses(order, opposite.levels[0]):
            level = opposite.levels[0]
            resting = level.orders[0]
            quantity = min(remaining, resting.quantity)
            fills.append((resting.order_id, level.price, quantity))
            resting.quantity -= quantity
            remaining -= quantity
            if resting.quantity == 0:
                level.orders.popleft()
                if not level.orders:
                    opposite.levels.pop(0)

        # residual
        purges = []
        if remaining == 0:
            last = FILL_DONE
        elif order.order_type != LIMIT:
            last = FILL_CANCEL if fills else CANCEL
        else:
            level = own.find(order.price)
            if level is not None and len(level.orders) >= own.depth:
                last = FILL_CANCEL if fills else None
                reason = LEVEL_FULL
            elif level is None and len(own.levels) >= own.capacity and \
                    not own.better(order.price, own.levels[-1].price):
                last = FILL_CANCEL if fills else None
                reason = BOOK_FULL
            else:
                if level is None:
                    if len(own.levels) >= own.capacity:
                        evicted = own.levels.pop()
                        purges = self.purge(own.side, evicted)
                    level = own.insert(order.price)
                level.orders.append(Resting(order.order_id, remaining, order.session))
                last = FILL_REST if fills else REST
            if last is None:
                return self.reject(order, reason)

        # reports
        reports = [self.report(FILL, order, resting_id, price, quantity)
                   for resting_id, price, quantity in fills]
        if fills:
            resting_id, price, quantity = fills[-1]
            reports[-1] = self.report(last, order, resting_id, price, quantity)
        else:
            reports.append(self.report(last, order))
        return reports[:-1] + purges + reports[-1:]

    def flush(self):
        reports = []
        for book in self.books:
            for level in book.levels:
                reports += self.purge(book.side, level)
        self.clear()
        return reports

    def tops(self):
        return [self.books[BUY].top(), self.books[SELL].top()]


# CORE
class KohalaOB:
    def __init__(self, levels=24):
        if levels not in (16, 24, 32):
            raise ValueError("LEVELS must be 16, 24 or 32")
        self.levels = levels
        self.depth = ORDERS_PER_SIDE // levels
        self.engines = [Engine(0, levels), Engine(1, levels)]
        self.config = [InstrumentConfig(), InstrumentConfig()]
        self.chain = 0
        self.shadow = 0
        self.shadow_valid = False
        self.in_reset = False
        self.commit_held = False

    # ingress checks in priority order
    def check(self, order):
        index = None
        for candidate in (0, 1):
            config = self.config[candidate]
            if config.enable and config.instrument_id == order.instrument:
                index = candidate
                break
        if index is None:
            return INSTRUMENT, 0
        if order.order_type == RESERVED_TYPE:
            return TYPE, index
        if order.quantity == 0:
            return QUANTITY, index
        if order.order_type in (LIMIT, IOC):
            config = self.config[index]
            if order.price < config.band_low or order.price > config.band_high:
                return BAND, index
            low_bits = order.price & ((1 << config.tick_shift) - 1)
            product = (order.price * config.tick_inverse) & MASK32
            if low_bits != 0 or product > config.tick_limit:
                return TICK, index
        return 0, index

    def submit(self, order):
        if isinstance(order, int):
            order = Order.unpack(order)
        reason, index = self.check(order)
        engine = self.engines[index]
        if reason:
            return engine.reject(order, reason)
        return engine.execute(order)

    # ring
    def shift_bit(self, bit):
        self.chain = (self.chain >> 1) | ((bit & 1) << (FRAME_BITS - 1))

    def shift_frame(self, frame):
        for position in range(FRAME_BITS):
            self.shift_bit((frame >> position) & 1)

    # An update while the core is in reset is held in the ring and committed when the reset ends.
    def update(self):
        self.shadow = self.chain
        self.shadow_valid = True
        if self.in_reset:
            self.commit_held = True
            return []
        return self.commit()

    def commit(self):
        if not self.shadow_valid:
            return []
        reports = []
        captured = unpack_frame(self.shadow)
        for index in (0, 1):
            old = self.config[index]
            new = captured[index]
            if old.instrument_id != new.instrument_id or (old.enable and not new.enable):
                reports += self.engines[index].flush()
            self.config[index] = new
        return reports

    # resets
    def enter_reset(self):
        for engine in self.engines:
            engine.clear()
        self.config = [InstrumentConfig(), InstrumentConfig()]
        self.in_reset = True

    def leave_reset(self):
        self.in_reset = False
        if not self.commit_held:
            return []
        self.commit_held = False
        return self.commit()

    def core_reset(self):
        self.enter_reset()
        return self.leave_reset()

    def ring_reset(self):
        self.chain = 0
        self.shadow = 0
        self.shadow_valid = False
        self.commit_held = False

    def tops(self):
        return self.engines[0].tops() + self.engines[1].tops()
