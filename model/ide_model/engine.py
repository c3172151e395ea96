# ============================================================================
# engine.py  flit-level model of the re-keying engine
# ============================================================================

from dataclasses import dataclass, field

from . import aes, gcm

STREAMS         = 8
ROUTES          = 16
SLOTS           = 4
MIN_EPOCH_FLITS = 48
MAX_EPOCH_FLITS = 64
FLIT_SPACING    = 7
CLOSES_PER_MAC  = 2
SLOT_MASK       = (1 << 128) - 1

DATA, MAC, KEY_SWITCH, RESERVED = range(4)

COUNTERS = (
    "CNT_FLITS_IN",
    "CNT_FLITS_OUT",
    "CNT_DROP_SPACING",
    "CNT_DROP_ROUTE",
    "CNT_DROP_OFF",
    "CNT_DROP_OUTPUT",
    "CNT_POISONED",
    "CNT_TAG_PASS",
    "CNT_TAG_FAIL",
    "CNT_KEYSW_ERR",
    "CNT_EGRESS_TAGS",
)


# Flit format

@dataclass
class Flit:
    kind:     int  = DATA
    tag:      int  = 0
    epoch:    int  = 0
    poison:   int  = 0
    key_set:  int  = 0
    reserved: int  = 0
    slots:    list = field(default_factory=lambda: [0] * SLOTS)
    crc:      int  = 0

    @property
    def header(self):
        return (self.kind
                | self.tag << 2
                | self.epoch << 6
                | self.poison << 8
                | self.key_set << 9
                | self.reserved << 10)

    def pack(self):
        value = self.header | self.crc << 528
        for index, slot in enumerate(self.slots):
            value |= slot << (16 + 128 * index)
        return value

    @classmethod
    def unpack(cls, value):
        return cls(kind     = value & 0x3,
                   tag      = (value >> 2) & 0xF,
                   epoch    = (value >> 6) & 0x3,
                   poison   = (value >> 8) & 0x1,
                   key_set  = (value >> 9) & 0x1,
                   reserved = (value >> 10) & 0x3F,
                   slots    = [(value >> (16 + 128 * index)) & SLOT_MASK for index in range(SLOTS)],
                   crc      = (value >> 528) & 0xFFFF)


@dataclass
class Output:
    stream: int
    flit:   Flit


# Keys and epochs

class KeyState:
    """Current and pending key sets of the ingress or of one stream."""

    def __init__(self):
        self.current     = None
        self.current_set = 0
        self.pending     = None
        self.count       = 0

    def switch(self):
        self.current      = self.pending
        self.current_set ^= 1
        self.pending      = None
        self.count        = 0


@dataclass
class FlitRecord:
    header: int
    slots:  list
    row:    int


@dataclass
class Epoch:
    """One GCM message, ingress or egress, as the engine saw it."""
    stream:          int
    count:           int
    key_set:         int
    schedule:        list
    first_sequence:  int  = 0
    flits:           list = field(default_factory=list)
    ingress_serials: set  = field(default_factory=set)
    dropped:         bool = False
    poisoned:        bool = False
    failed:          bool = False
    tag:             int  = 0
    received_tag:    int  = 0

    @property
    def iv(self):
        return bytes(4) + self.count.to_bytes(8, "big")

    def compute_tag(self):
        aad = b"".join(record.header.to_bytes(2, "big") for record in self.flits)
        text = b"".join(slot.to_bytes(16, "big") for record in self.flits for slot in record.slots)
        return gcm.tag(self.schedule, self.iv, aad, text)


# Engine

class Engine:
    """Functional order of the engine from core reset onwards."""

    INGRESS = None

    def __init__(self):
        self.enabled         = False
        self.routes          = [(False, 0)] * ROUTES
        self.ingress         = KeyState()
        self.egress          = [KeyState() for _ in range(STREAMS)]
        self.switch_requests = set()
        self.counters        = dict.fromkeys(COUNTERS, 0)
        self.outputs         = []

        self.ingress_open    = None
        self.ingress_serial  = 0
        self.ingress_epochs  = []
        self.egress_open     = {}
        self.egress_epochs   = []

        self.row             = 0
        self.flit_sequence   = 0
        self.last_cycle      = None

    # Register and key port

    def set_enable(self, enable):
        self.enabled = bool(enable)

    def write_route(self, tag, enable, stream):
        self.routes[tag] = (bool(enable), stream)

    def request_switch(self, stream):
        self.switch_requests.add(stream)

    def _target(self, stream):
        return self.ingress if stream is self.INGRESS else self.egress[stream]

    def start_key_load(self, stream=INGRESS):
        self._target(stream).pending = None

    def load_key(self, key, stream=INGRESS):
        """Complete a key load into the pending set of the ingress or a stream."""
        self._target(stream).pending = aes.key_schedule(key)

    # Flit input

    def receive(self, flit, cycle=None, output_drop=False):
        """Take one flit from flit_in and return the flits it sends."""
        if not self.enabled:
            self.counters["CNT_DROP_OFF"] += 1
            return []

        if cycle is not None and self.last_cycle is not None and cycle - self.last_cycle < FLIT_SPACING:
            self.counters["CNT_DROP_SPACING"] += 1
            return []

        if cycle is not None:
            self.last_cycle = cycle
        self.counters["CNT_FLITS_IN"] += 1

        if output_drop and flit.kind != DATA:
            raise ValueError("only data flits can be dropped at the output queue")

        if flit.kind == DATA:
            sent = self._data(flit, output_drop)
        elif flit.kind == MAC:
            sent = self._mac(flit)
        elif flit.kind == KEY_SWITCH:
            sent = self._ingress_switch()
        else:
            sent = []

        self.counters["CNT_FLITS_OUT"] += len(sent)
        self.outputs.extend(sent)
        return sent

    def _take_row(self):
        row = self.row
        self.row ^= 1
        return row

    # Data flits

    def _data(self, flit, output_drop):
        row = self._take_row()
        ingress = self.ingress

        # ingress epoch
        keystream_in = None
        if ingress.current is not None:
            if self.ingress_open is None:
                self.ingress_open = Epoch(None, ingress.count, ingress.current_set, ingress.current)
            epoch = self.ingress_open
            index = len(epoch.flits)
            keystream_in = [gcm.keystream(epoch.schedule, epoch.iv, 4 * index + k + 2)
                            for k in range(SLOTS)]
            epoch.flits.append(FlitRecord(flit.header, list(flit.slots), row))
            if flit.epoch != ingress.count % 4 or flit.key_set != ingress.current_set:
                epoch.failed = True

        # routing
        enable, stream = self.routes[flit.tag]
        if not enable:
            if output_drop:
                raise ValueError("a flit dropped by its route never reaches the output queue")
            self.counters["CNT_DROP_ROUTE"] += 1
            return []

        egress = self.egress[stream]

        # poisoned data flit
        if keystream_in is None or egress.current is None or flit.poison:
            if output_drop:
                self.counters["CNT_DROP_OUTPUT"] += 1
                return []
            self.counters["CNT_POISONED"] += 1
            poisoned = Flit(DATA, flit.tag, flit.epoch, 1, flit.key_set, flit.reserved)
            return [Output(stream, poisoned)]

        # egress epoch
        epoch = self.egress_open.get(stream)
        if epoch is None:
            epoch = Epoch(stream, egress.count, egress.current_set, egress.current, self.flit_sequence)
            self.egress_open[stream] = epoch
        self.flit_sequence += 1

        index = len(epoch.flits)
        slots = [flit.slots[k]
                 ^ keystream_in[k]
                 ^ gcm.keystream(epoch.schedule, epoch.iv, 4 * index + k + 2)
                 for k in range(SLOTS)]
        sent = Flit(DATA, flit.tag, egress.count % 4, 0, egress.current_set, flit.reserved, slots)

        epoch.flits.append(FlitRecord(sent.header, slots, row))
        epoch.ingress_serials.add(self.ingress_serial)

        if output_drop:
            epoch.dropped = True
            self.counters["CNT_DROP_OUTPUT"] += 1
            return []
        return [Output(stream, sent)]

    # MAC flits

    def _mac(self, flit):
        ingress = self.ingress
        if ingress.current is None:
            return []

        self._take_row()

        # ingress check
        epoch = self.ingress_open or Epoch(None, ingress.count, ingress.current_set, ingress.current)
        self.ingress_open = None
        flit_count = len(epoch.flits)

        epoch.received_tag = flit.slots[0]
        if flit_count:
            epoch.tag = epoch.compute_tag()
        epoch.failed |= (flit_count < MIN_EPOCH_FLITS
                         or flit_count > MAX_EPOCH_FLITS
                         or flit.epoch != ingress.count % 4
                         or flit.key_set != ingress.current_set
                         or flit.poison == 1
                         or flit.slots[0] != epoch.tag)

        self.counters["CNT_TAG_FAIL" if epoch.failed else "CNT_TAG_PASS"] += 1
        self.ingress_epochs.append(epoch)
        ingress.count += 1

        if epoch.failed:
            for open_epoch in self.egress_open.values():
                if self.ingress_serial in open_epoch.ingress_serials:
                    open_epoch.poisoned = True
        self.ingress_serial += 1

        # egress closes, oldest first
        switching = [s for s in self.switch_requests if self.egress[s].pending is not None]

        def age(stream):
            return self.egress_open[stream].first_sequence

        ordered = sorted(self.egress_open, key=age)

        sent = [self._close(stream) for stream in ordered[:CLOSES_PER_MAC]]

        # egress key switches
        for stream in sorted(switching):
            if stream in self.egress_open:
                continue
            state = self.egress[stream]
            state.switch()
            self.switch_requests.discard(stream)
            sent.append(Output(stream, Flit(KEY_SWITCH, key_set=state.current_set)))

        return sent

    def _close(self, stream):
        epoch = self.egress_open.pop(stream)
        state = self.egress[stream]

        epoch.tag = epoch.compute_tag()
        epoch.poisoned |= epoch.dropped
        slot = epoch.tag ^ SLOT_MASK if epoch.poisoned else epoch.tag

        state.count += 1
        self.egress_epochs.append(epoch)
        self.counters["CNT_EGRESS_TAGS"] += 1

        mac = Flit(MAC, 0, epoch.count % 4, int(epoch.poisoned), epoch.key_set, 0, [slot, 0, 0, 0])
        return Output(stream, mac)

    # Ingress key switch

    def _ingress_switch(self):
        if self.ingress.pending is None or self.ingress_open is not None:
            self.counters["CNT_KEYSW_ERR"] += 1
            return []

        self._take_row()
        self.ingress.switch()
        return []
