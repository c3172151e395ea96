# ============================================================================
# test_model.py  reference model checks against vectors and rules
# ============================================================================

import io
import random
import unittest
from pathlib import Path

from ide_model import aes, gcm, ghash, lanes
from ide_model.__main__ import run
from ide_model.engine import DATA, KEY_SWITCH, MAC, SLOT_MASK, Engine, Flit

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

INGRESS_KEY  = bytes(range(32))
STREAM_KEYS  = [bytes([0x40 + stream] * 16 + [0xA5 - stream] * 16) for stream in range(8)]
UNROUTED_TAG = 15


def read_cases(name):
    """Records of a vector file, each a dict of field name to bytes."""
    records = []
    record = {}
    for line in (CASES / name).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "case" and record:
            records.append(record)
            record = {}
        record[words[0]] = bytes.fromhex(words[1]) if words[0] != "case" else int(words[1])
    records.append(record)
    return records


def iv_of(count):
    return bytes(4) + count.to_bytes(8, "big")


def slot_bytes(flit):
    return b"".join(slot.to_bytes(16, "big") for slot in flit.slots)


def header_bytes(flits):
    return b"".join(flit.header.to_bytes(2, "big") for flit in flits)


class Upstream:
    """Sender of the ingress stream, built on gcm.py."""

    def __init__(self, key, key_set, seed):
        self.key     = key
        self.key_set = key_set
        self.count   = 0
        self.random  = random.Random(seed)

    def epoch(self, tags, poisoned=(), misnumbered=()):
        """Data flits and MAC flit of the next epoch, with the plaintexts sent."""
        headers = [Flit(DATA, tag, (self.count + (index in misnumbered)) % 4, int(index in poisoned),
                        self.key_set, self.random.getrandbits(6))
                   for index, tag in enumerate(tags)]
        plaintexts = [self.random.randbytes(64) for _ in tags]

        ciphertext, tag = gcm.encrypt(self.key, iv_of(self.count), b"".join(plaintexts),
                                      header_bytes(headers))

        for index, flit in enumerate(headers):
            chunk = ciphertext[64 * index:64 * index + 64]
            flit.slots = [int.from_bytes(chunk[16 * k:16 * k + 16], "big") for k in range(4)]

        mac = Flit(MAC, 0, self.count % 4, 0, self.key_set, 0, [int.from_bytes(tag, "big"), 0, 0, 0])
        self.count += 1
        return headers, mac, plaintexts


class EngineCase(unittest.TestCase):
    """Shared bring-up: ingress key current, given streams keyed and routed."""

    def bring_up(self, streams, seed=1):
        engine = Engine()
        engine.set_enable(1)
        for stream in streams:
            engine.write_route(stream, 1, stream)

        engine.load_key(INGRESS_KEY)
        engine.receive(Flit(KEY_SWITCH))
        self.assertEqual(engine.ingress.current_set, 1)

        for stream in streams:
            engine.load_key(STREAM_KEYS[stream], stream)
            engine.request_switch(stream)

        # The switches wait for a MAC flit, so the first epoch goes to a disabled route.
        upstream = Upstream(INGRESS_KEY, 1, seed)
        data, mac, _ = upstream.epoch([UNROUTED_TAG] * 48)
        for flit in data + [mac]:
            engine.receive(flit)

        switches = [sent for sent in engine.outputs if sent.flit.kind == KEY_SWITCH]
        self.assertEqual(sorted(sent.stream for sent in switches), sorted(streams))
        self.assertEqual(engine.switch_requests, set())

        engine.outputs.clear()
        return engine, upstream

    def send(self, engine, data, mac, plaintexts, ledger):
        """Feed one ingress epoch and note each stream's plaintexts in order."""
        for flit, plaintext in zip(data, plaintexts):
            engine.receive(flit)
            ledger.setdefault(engine.routes[flit.tag][1], []).append(plaintext)
        engine.receive(mac)

    def check_stream(self, engine, stream, ledger, poisoned_counts=()):
        """Every egress epoch of a stream against gcm.py over its own plaintexts."""
        sent = [output.flit for output in engine.outputs if output.stream == stream]
        data = [flit for flit in sent if flit.kind == DATA and not flit.poison]
        macs = [flit for flit in sent if flit.kind == MAC]
        epochs = [epoch for epoch in engine.egress_epochs if epoch.stream == stream]

        self.assertEqual(len(macs), len(epochs))
        start = 0
        for epoch, mac in zip(epochs, macs):
            flits = data[start:start + len(epoch.flits)]
            plaintexts = ledger[stream][start:start + len(epoch.flits)]
            start += len(epoch.flits)

            self.assertTrue(all(flit.epoch == epoch.count % 4 for flit in flits))
            ciphertext, tag = gcm.encrypt(STREAM_KEYS[stream], iv_of(epoch.count),
                                          b"".join(plaintexts), header_bytes(flits))
            self.assertEqual(b"".join(slot_bytes(flit) for flit in flits), ciphertext)

            expected = int.from_bytes(tag, "big")
            if epoch.count in poisoned_counts:
                expected ^= SLOT_MASK
            self.assertEqual(mac.slots[0], expected)
            self.assertEqual(mac.poison, int(epoch.count in poisoned_counts))
            self.assertEqual((mac.epoch, mac.key_set), (epoch.count % 4, epoch.key_set))

        self.assertEqual(start, len(data))


# Primitives

class PrimitiveTest(unittest.TestCase):

    def test_aes_fips197(self):
        for case in read_cases("aes256_fips197.txt"):
            self.assertEqual(aes.encrypt(case["key"], case["plaintext"]), case["ciphertext"])

    def test_gcm_cases(self):
        cases = read_cases("gcm_aes256.txt")
        self.assertEqual([case["case"] for case in cases], [13, 14, 15, 16])

        for case in cases:
            with self.subTest(case=case["case"]):
                key = case["key"]
                plaintext = case.get("plaintext", b"")
                aad = case.get("aad", b"")
                h = int.from_bytes(case["h"], "big")

                self.assertEqual(gcm.hash_key(aes.key_schedule(key)), h)
                self.assertEqual(ghash.ghash(h, aad, case.get("ciphertext", b"")),
                                 int.from_bytes(case["ghash"], "big"))
                self.assertEqual(gcm.encrypt(key, case["iv"], plaintext, aad),
                                 (case.get("ciphertext", b""), case["tag"]))

    def test_field_rules(self):
        generator = random.Random(7)
        x, y, z = (generator.getrandbits(128) for _ in range(3))
        self.assertEqual(ghash.multiply(x, lanes.ONE), x)
        self.assertEqual(ghash.multiply(x, y), ghash.multiply(y, x))
        self.assertEqual(ghash.multiply(x, y ^ z), ghash.multiply(x, y) ^ ghash.multiply(x, z))
        self.assertEqual(lanes.power(x, 13), ghash.multiply(lanes.power(x, 8), lanes.power(x, 5)))


# Lane and top arithmetic

class CombinationTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(11)
        self.schedule = aes.key_schedule(self.random.randbytes(32))
        self.h = gcm.hash_key(self.schedule)
        self.array = lanes.LaneArray()

        # Stale state left by earlier epochs must be discarded by the first-flit flags.
        for row in self.array.lanes:
            for lane in row:
                lane.ingress = [self.random.getrandbits(128), self.random.getrandbits(128)]
                for stream in range(8):
                    for epoch in range(4):
                        lane.epoch_bank[stream, epoch] = (self.random.getrandbits(128), 99)

    def random_epoch(self, flit_count):
        headers = [self.random.getrandbits(16) for _ in range(flit_count)]
        slots = [[self.random.getrandbits(128) for _ in range(4)] for _ in range(flit_count)]
        return headers, slots

    def plain_tag(self, count, headers, slots):
        aad = b"".join(header.to_bytes(2, "big") for header in headers)
        text = b"".join(slot.to_bytes(16, "big") for flit in slots for slot in flit)
        return gcm.tag(self.schedule, iv_of(count), aad, text)

    def mask(self, count):
        return gcm.keystream(self.schedule, iv_of(count), 1)

    def test_ingress_rows(self):
        # One flit leaves the other row's partial stale, and such an epoch fails by length.
        for flit_count in (2, 3, 7, 32, 33, 64):
            with self.subTest(flits=flit_count):
                count = self.random.randrange(1 << 40)
                headers, slots = self.random_epoch(flit_count)
                first_row = self.random.randrange(2)
                rows = [(first_row + index) % 2 for index in range(flit_count)]

                self.array.ingress_epoch(list(zip(slots, rows)), count % 2, self.h)
                columns = self.array.ingress_columns(count % 2, rows[-1], self.h)
                tag = lanes.combine(self.h, lanes.aad_accumulator(self.h, headers), columns,
                                    flit_count, self.mask(count))

                self.assertEqual(tag, self.plain_tag(count, headers, slots))

    def test_egress_columns(self):
        for flit_count in (1, 2, 5, 64, 129, 256):
            with self.subTest(flits=flit_count):
                count = self.random.randrange(1 << 40)
                stream = self.random.randrange(8)
                headers, slots = self.random_epoch(flit_count)
                rows = [self.random.randrange(2) for _ in range(flit_count)]

                self.array.egress_epoch(stream, count % 4, list(zip(slots, rows)), self.h)
                columns, entry_count = self.array.egress_entry(stream, count % 4)
                tag = lanes.combine(self.h, lanes.aad_accumulator(self.h, headers), columns,
                                    entry_count, self.mask(count))

                self.assertEqual(entry_count, flit_count)
                self.assertEqual(tag, self.plain_tag(count, headers, slots))


class EngineLaneTest(EngineCase):
    """Every epoch of an interleaved engine run, tagged again through the lanes."""

    def test_engine_run_through_lanes(self):
        engine, upstream = self.bring_up([0, 3, 6], seed=5)
        generator = random.Random(5)
        ledger = {}
        for flit_count in (32, 41, 64, 33):
            tags = [generator.choice([0, 3, 6, UNROUTED_TAG]) for _ in range(flit_count)]
            self.send(engine, *upstream.epoch(tags), ledger)

        array = lanes.LaneArray()
        for epoch in engine.ingress_epochs:
            h = gcm.hash_key(epoch.schedule)
            mask = gcm.keystream(epoch.schedule, epoch.iv, 1)
            flits = [(record.slots, record.row) for record in epoch.flits]
            headers = [record.header for record in epoch.flits]

            self.assertEqual([row for _, row in flits[1:]], [1 - row for _, row in flits[:-1]])
            array.ingress_epoch(flits, epoch.count % 2, h)
            columns = array.ingress_columns(epoch.count % 2, flits[-1][1], h)
            tag = lanes.combine(h, lanes.aad_accumulator(h, headers), columns, len(flits), mask)
            self.assertEqual(tag, epoch.tag)
            self.assertEqual(tag, epoch.received_tag)

        self.assertGreaterEqual(len(engine.egress_epochs), 6)
        for epoch in engine.egress_epochs:
            h = gcm.hash_key(epoch.schedule)
            mask = gcm.keystream(epoch.schedule, epoch.iv, 1)
            flits = [(record.slots, record.row) for record in epoch.flits]
            headers = [record.header for record in epoch.flits]

            array.egress_epoch(epoch.stream, epoch.count % 4, flits, h)
            columns, flit_count = array.egress_entry(epoch.stream, epoch.count % 4)
            tag = lanes.combine(h, lanes.aad_accumulator(h, headers), columns, flit_count, mask)
            self.assertEqual(tag, epoch.tag)


# Engine behaviour

class EngineTest(EngineCase):

    def test_two_epochs_one_stream(self):
        engine, upstream = self.bring_up([2])
        ledger = {}
        self.send(engine, *upstream.epoch([2] * 48), ledger)
        self.send(engine, *upstream.epoch([2] * 56), ledger)

        self.assertEqual([epoch.count for epoch in engine.egress_epochs], [0, 1])
        self.assertEqual([len(epoch.flits) for epoch in engine.egress_epochs], [48, 56])
        self.check_stream(engine, 2, ledger)
        self.assertEqual(engine.counters["CNT_TAG_PASS"], 3)
        self.assertEqual(engine.counters["CNT_TAG_FAIL"], 0)
        self.assertEqual(engine.counters["CNT_EGRESS_TAGS"], 2)
        self.assertEqual(engine.counters["CNT_DROP_ROUTE"], 48)

        data = [output.flit for output in engine.outputs if output.flit.kind == DATA]
        self.assertTrue(all(flit.key_set == 1 and flit.poison == 0 for flit in data))

    def test_close_order_and_switch(self):
        engine, upstream = self.bring_up([1, 4, 7])
        ledger = {}

        # The two oldest close; stream 7 stays open.
        self.send(engine, *upstream.epoch([1, 4, 7] + [1] * 45), ledger)
        self.assertEqual(list(engine.egress_open), [7])

        # A switch request does not move stream 4 ahead of the older streams 7 and 1.
        engine.load_key(bytes(32), 4)
        engine.request_switch(4)
        self.send(engine, *upstream.epoch([1, 4] + [4] * 46), ledger)
        tail = engine.outputs[-2:]
        self.assertEqual([(sent.stream, sent.flit.kind) for sent in tail], [(7, MAC), (1, MAC)])
        self.assertEqual(engine.switch_requests, {4})
        self.assertEqual(list(engine.egress_open), [4])

        # Stream 4 spans two ingress epochs, closes next and switches after its MAC flit.
        self.send(engine, *upstream.epoch([4, 1] + [1] * 46), ledger)
        tail = engine.outputs[-3:]
        self.assertEqual([(sent.stream, sent.flit.kind) for sent in tail],
                         [(4, MAC), (1, MAC), (4, KEY_SWITCH)])
        self.assertEqual(tail[2].flit.header, KEY_SWITCH)
        self.assertEqual((engine.egress[4].current_set, engine.egress[4].count), (0, 0))
        self.assertEqual(engine.switch_requests, set())
        closed = [(epoch.stream, epoch.count) for epoch in engine.egress_epochs]
        self.assertEqual(closed, [(1, 0), (4, 0), (7, 0), (1, 1), (4, 1), (1, 2)])
        self.assertEqual(engine.egress_epochs[4].ingress_serials, {2, 3})

        for stream in (1, 4, 7):
            self.check_stream(engine, stream, ledger)

    def test_switch_waits_for_close(self):
        engine, upstream = self.bring_up([2, 3, 5])
        ledger = {}
        self.send(engine, *upstream.epoch([2, 3, 5] + [2] * 45), ledger)

        # Stream 5 is the oldest open epoch; stream 3 has none and switches at once.
        for stream in (5, 3, 2):
            engine.load_key(bytes([stream] * 32), stream)
            engine.request_switch(stream)
        self.send(engine, *upstream.epoch([5, 2] + [2] * 46), ledger)
        tail = engine.outputs[-4:]
        self.assertEqual([(sent.stream, sent.flit.kind) for sent in tail],
                         [(5, MAC), (2, MAC), (2, KEY_SWITCH), (3, KEY_SWITCH), (5, KEY_SWITCH)][-4:])
        self.assertEqual(engine.switch_requests, set())

        for stream in (2, 3, 5):
            self.check_stream(engine, stream, ledger)

    def test_altered_header_poisons(self):
        engine, upstream = self.bring_up([0, 1, 2])
        ledger = {}

        # Stream 2 spans the first two epochs and stream 1 the last two.
        self.send(engine, *upstream.epoch([0, 1, 2] + [0] * 45), ledger)
        data, mac, plaintexts = upstream.epoch([0, 1, 2, 1] + [1] * 44)
        data[3].tag = 2
        self.send(engine, data, mac, plaintexts, ledger)
        self.send(engine, *upstream.epoch([0] * 48), ledger)

        self.assertEqual(engine.counters["CNT_TAG_FAIL"], 1)
        self.assertTrue(engine.ingress_epochs[2].failed)

        self.check_stream(engine, 0, ledger, poisoned_counts={1})
        self.check_stream(engine, 1, ledger, poisoned_counts={1})
        self.check_stream(engine, 2, ledger, poisoned_counts={0})

    def test_epoch_failures(self):
        engine, upstream = self.bring_up([3])
        ledger = {}

        # short epoch
        self.send(engine, *upstream.epoch([3] * 47), ledger)

        # wrong epoch field in one data flit, under a good tag
        self.send(engine, *upstream.epoch([3] * 48, misnumbered={5}), ledger)

        # wrong key set in the MAC flit
        data, mac, plaintexts = upstream.epoch([3] * 48)
        mac.key_set ^= 1
        self.send(engine, data, mac, plaintexts, ledger)

        # poisoned MAC flit with a good tag
        data, mac, plaintexts = upstream.epoch([3] * 48)
        mac.poison = 1
        self.send(engine, data, mac, plaintexts, ledger)

        # too long
        self.send(engine, *upstream.epoch([3] * 65), ledger)

        self.assertEqual(engine.counters["CNT_TAG_FAIL"], 5)
        self.assertEqual(engine.counters["CNT_TAG_PASS"], 1)
        self.assertEqual(engine.counters["CNT_EGRESS_TAGS"], 5)
        self.assertEqual(engine.ingress.count, 6)

        # Every flit is still re-keyed, and every egress tag is poisoned.
        self.check_stream(engine, 3, ledger, poisoned_counts={0, 1, 2, 3, 4})

    def test_ignored_key_switch(self):
        engine, upstream = self.bring_up([5])
        ledger = {}
        engine.load_key(bytes(32))

        data, mac, plaintexts = upstream.epoch([5] * 48)
        for flit, plaintext in zip(data, plaintexts):
            engine.receive(flit)
            ledger.setdefault(5, []).append(plaintext)
            if flit is data[10]:
                engine.receive(Flit(KEY_SWITCH))
        engine.receive(Flit(3))
        engine.receive(mac)

        self.assertEqual(engine.counters["CNT_KEYSW_ERR"], 1)
        self.assertEqual(engine.counters["CNT_TAG_FAIL"], 0)
        self.assertEqual(engine.ingress.current_set, 1)
        rows = [record.row for record in engine.ingress_epochs[-1].flits]
        self.assertEqual(rows[1:], [1 - row for row in rows[:-1]])
        self.check_stream(engine, 5, ledger)

        # at a boundary the pending key is taken, and count starts again
        engine.receive(Flit(KEY_SWITCH))
        self.assertEqual((engine.ingress.current_set, engine.ingress.count), (0, 0))
        self.assertEqual(engine.counters["CNT_KEYSW_ERR"], 1)

    def test_poisoned_data_flits(self):
        engine, upstream = self.bring_up([0])
        engine.write_route(9, 1, 6)
        ledger = {}

        data, mac, plaintexts = upstream.epoch([0] * 10 + [9] + [0] * 37, poisoned={4})
        for index, (flit, plaintext) in enumerate(zip(data, plaintexts)):
            engine.receive(flit)
            if index not in (4, 10):
                ledger.setdefault(0, []).append(plaintext)
        engine.receive(mac)

        poisoned = [sent for sent in engine.outputs if sent.flit.kind == DATA and sent.flit.poison]
        self.assertEqual([sent.stream for sent in poisoned], [0, 6])
        for sent in poisoned:
            self.assertEqual(sent.flit.slots, [0, 0, 0, 0])
        self.assertEqual(poisoned[0].flit.header, data[4].header)
        self.assertEqual(poisoned[1].flit.header, data[10].header | 1 << 8)

        # the ingress epoch still holds both flits and passes
        self.assertEqual(engine.counters["CNT_POISONED"], 2)
        self.assertEqual(engine.counters["CNT_TAG_FAIL"], 0)
        self.assertEqual(len(engine.ingress_epochs[-1].flits), 48)
        self.check_stream(engine, 0, ledger)

    def test_no_ingress_key(self):
        engine = Engine()
        engine.set_enable(1)
        engine.write_route(0, 1, 0)
        engine.load_key(STREAM_KEYS[0], 0)
        engine.request_switch(0)

        upstream = Upstream(INGRESS_KEY, 1, 3)
        data, mac, _ = upstream.epoch([0] * 48)
        for flit in data + [mac]:
            engine.receive(flit)

        self.assertEqual(len(engine.outputs), 48)
        self.assertTrue(all(sent.flit.poison and sent.flit.slots == [0] * 4 for sent in engine.outputs))
        self.assertEqual(engine.counters["CNT_POISONED"], 48)
        self.assertEqual(engine.counters["CNT_TAG_PASS"] + engine.counters["CNT_TAG_FAIL"], 0)
        self.assertEqual(engine.switch_requests, {0})

        # with no epoch open, the first key-switch flit is legal
        engine.load_key(INGRESS_KEY)
        engine.receive(Flit(KEY_SWITCH))
        self.assertEqual(engine.counters["CNT_KEYSW_ERR"], 0)
        self.assertIsNotNone(engine.ingress.current)

    def test_output_drop(self):
        engine, upstream = self.bring_up([4])
        ledger = {}

        data, mac, plaintexts = upstream.epoch([4] * 48)
        for index, (flit, plaintext) in enumerate(zip(data, plaintexts)):
            engine.receive(flit, output_drop=(index == 7))
            ledger.setdefault(4, []).append(plaintext)
        engine.receive(mac)

        # The dropped flit keeps its place, so the tag is that of all 48 flits, inverted.
        epoch = engine.egress_epochs[-1]
        sent = [output.flit for output in engine.outputs if output.flit.kind == DATA]
        self.assertEqual(len(sent), 47)
        self.assertEqual(len(epoch.flits), 48)
        headers = b"".join(record.header.to_bytes(2, "big") for record in epoch.flits)
        ciphertext, tag = gcm.encrypt(STREAM_KEYS[4], iv_of(0), b"".join(ledger[4]), headers)
        kept = ciphertext[:7 * 64] + ciphertext[8 * 64:]
        self.assertEqual(b"".join(slot_bytes(flit) for flit in sent), kept)

        mac_out = engine.outputs[-1].flit
        self.assertEqual((mac_out.kind, mac_out.poison), (MAC, 1))
        self.assertEqual(mac_out.slots[0], int.from_bytes(tag, "big") ^ SLOT_MASK)
        self.assertEqual(engine.counters["CNT_DROP_OUTPUT"], 1)
        self.assertEqual(engine.counters["CNT_TAG_PASS"], 2)

    def test_input_drops(self):
        engine = Engine()
        engine.receive(Flit(), cycle=0)
        engine.set_enable(1)
        engine.receive(Flit(), cycle=10)
        engine.receive(Flit(), cycle=16)
        engine.receive(Flit(), cycle=17)
        engine.receive(Flit(), cycle=23)

        self.assertEqual(engine.counters["CNT_DROP_OFF"], 1)
        self.assertEqual(engine.counters["CNT_DROP_SPACING"], 2)
        self.assertEqual(engine.counters["CNT_FLITS_IN"], 2)
        self.assertEqual(engine.counters["CNT_DROP_ROUTE"], 2)
        self.assertEqual(engine.counters["CNT_FLITS_OUT"], 0)

    def test_flit_packing(self):
        flit = Flit(DATA, 0xB, 2, 1, 1, 0x15, [1, 2 << 120, 3, SLOT_MASK], 0xBEEF)
        value = flit.pack()
        self.assertEqual(value & 0xFFFF, flit.header)
        self.assertEqual((value >> 16) & SLOT_MASK, 1)
        self.assertEqual(value >> 528, 0xBEEF)
        self.assertEqual(Flit.unpack(value), flit)


class TraceTest(unittest.TestCase):

    def test_trace(self):
        flit = Flit(DATA, 3, slots=[7, 7, 7, 7])
        trace = ["enable 1", "route 3 1 5", f"flit {flit.pack():x}  # no keys"]
        output = io.StringIO()
        run(trace, output)
        lines = output.getvalue().splitlines()

        self.assertEqual(lines[0].split()[:2], ["data", "5"])
        self.assertEqual(Flit.unpack(int(lines[0].split()[2], 16)), Flit(DATA, 3, poison=1))
        self.assertIn("CNT_POISONED     1", lines)


if __name__ == "__main__":
    unittest.main()
