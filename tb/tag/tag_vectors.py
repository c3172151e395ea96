#!/usr/bin/env python3
# ============================================================================
# tag_vectors.py  tag combiner test vectors from AES-GCM
# ============================================================================

"""Plans a run of ingress and egress epochs and writes the flit events, the
hash keys and the expected results for ide_tag_combiner_tb.sv. Every epoch
is a GCM message encrypted with the cryptography package, and its tag is
checked once more against a plain GHASH written here."""

import argparse
import os
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

SLOT = 7

# ingress epochs: data flits and outcome
MIXED = (
    (48, "good"),
    (52, "bad tag"),
    (64, "good"),
    (5, "bad close"),
    (0, "bad close"),
    (49, "good"),
    (50, "good"),
    ("switch", None),
    (48, "good"),
    (56, "bad tag"),
    (55, "good"),
    (61, "good"),
    (0, "bad close"),
    (0, "bad close"),
)

# shortest legal epochs back to back, every stream in use, and a quiet end
SUSTAINED = tuple([(48, "good")] * 40 + [("idle", 224), (0, "bad close")] * 4)

# A run of short epochs, which close egress epochs faster than tags are
# made. The epoch before the run fails in any case, because the run's
# epochs replace its lane partials before they are read.
STORM = tuple([(64, "good"), (48, "bad tag")]
              + [(flits, "bad close") for flits in (2, 0, 3, 1, 0, 2, 1, 3, 0, 1, 2, 1)]
              + [(48, "good")] + ([("idle", 250)] * 3 + [(0, "bad close")]) * 2)

# stream weights of the skewed plan, which makes long egress epochs
SKEWED = (0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 2, 3, 4, 5, 6, 7)

PLANS = {
    "mixed": (MIXED, (0, 5, 7), 0.85, True),
    "sustained": (SUSTAINED, tuple(range(8)), 1.0, False),
    "skewed": (SUSTAINED, SKEWED, 1.0, False),
    "storm": (STORM, tuple(range(8)), 1.0, False),
}


def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def gf_mult(x, y):
    """GCM multiply of two blocks held as integers, byte 0 most significant."""
    z = 0
    v = y
    for i in range(128):
        if (x >> (127 - i)) & 1:
            z ^= v
        v = (v >> 1) ^ (0xE1 << 120) if v & 1 else v >> 1
    return z


def ghash(h, aad, text):
    blocks = []
    for data in (aad, text):
        padded = data + bytes(-len(data) % 16)
        blocks += [padded[i:i + 16] for i in range(0, len(padded), 16)]
    blocks.append((8 * len(aad)).to_bytes(8, "big") + (8 * len(text)).to_bytes(8, "big"))
    value = 0
    for block in blocks:
        value = gf_mult(value ^ int.from_bytes(block, "big"), h)
    return value


class Key:
    def __init__(self, rng):
        self.key = rng.randbytes(32)
        self.h = int.from_bytes(aes_block(self.key, bytes(16)), "big")
        self.count = 0

    def seal(self, rng, headers, flits):
        """Encrypts one epoch; returns the ciphertext blocks, tag and mask."""
        iv = bytes(4) + self.count.to_bytes(8, "big")
        aad = b"".join(header.to_bytes(2, "big") for header in headers)
        plain = rng.randbytes(64 * flits)
        sealed = AESGCM(self.key).encrypt(iv, plain, aad)
        text, tag = sealed[:-16], int.from_bytes(sealed[-16:], "big")
        mask = int.from_bytes(aes_block(self.key, iv + bytes([0, 0, 0, 1])), "big")
        assert ghash(self.h, aad, text) ^ mask == tag
        self.count += 1
        blocks = [int.from_bytes(text[i:i + 16], "big") for i in range(0, len(text), 16)]
        return blocks, tag, mask


def close_egress(rng, epoch, key, stream, stream_set, keysw, entry):
    """Seals an egress epoch and returns its close record."""
    count = key.count
    headers = [flit["out_header"] for flit in epoch["flits"]]
    blocks, tag, mask = key.seal(rng, headers, len(epoch["flits"]))
    for index, flit in enumerate(epoch["flits"]):
        flit["out_blocks"] = blocks[4 * index:4 * index + 4]
    return {
        "stream": stream, "epoch": entry, "set": stream_set,
        "header": (stream_set << 9) | ((count & 3) << 6) | 1, "keysw": keysw,
        "mask": mask, "tag": tag, "flits": len(epoch["flits"]),
        "step_poison": any(flit["step_poison"] for flit in epoch["flits"]),
        "ids": sorted(epoch["ids"]),
    }


def plan_run(rng, plan, streams, routed):
    ingress_keys = [Key(rng), Key(rng)]
    egress_keys = {stream: [Key(rng), Key(rng)] for stream in range(8)}
    stream_set = {stream: 0 for stream in range(8)}
    # lane bank entry of the open epoch, advanced at every close
    bank_index = {stream: 0 for stream in range(8)}
    ingress_set = 0
    close_index = 0
    row = 0
    events = []
    ingress_results = []
    open_epochs = {}
    switch_requested = False

    for flits, outcome in plan:
        if flits == "switch":
            ingress_set ^= 1
            events.append({"kind": 3, "row": row})
            row ^= 1
            continue
        if flits == "idle":
            events.append({"kind": 0, "row": row, "gap": outcome})
            continue

        # data flits of the ingress epoch
        key = ingress_keys[ingress_set]
        headers = []
        epoch_flits = []
        row_started = [False, False]
        for index in range(flits):
            header = (rng.getrandbits(6) << 10) | (ingress_set << 9) | ((key.count & 3) << 6) \
                | (rng.getrandbits(4) << 2)
            headers.append(header)
            flit = {
                "kind": 1, "row": row, "in_header": header, "in_first": int(index == 0),
                "in_id": close_index & 7, "in_row_first": int(not row_started[row]),
                "in_set": ingress_set, "join": 0, "stream": 0, "out_header": 0,
                "out_first": 0, "out_epoch": 0, "out_set": 0, "step_poison": 0,
                "out_blocks": [0] * 4,
            }
            row_started[row] = True
            if rng.random() < routed:
                stream = rng.choice(streams)
                epoch = open_epochs.setdefault(stream, {"flits": [], "first": len(events), "ids": set()})
                out_key = egress_keys[stream][stream_set[stream]]
                flit.update(
                    join=1, stream=stream,
                    out_header=(rng.getrandbits(6) << 10) | (stream_set[stream] << 9)
                    | ((out_key.count & 3) << 6) | (rng.getrandbits(4) << 2),
                    out_first=int(not epoch["flits"]), out_epoch=bank_index[stream],
                    out_set=stream_set[stream], step_poison=int(rng.random() < 0.01))
                epoch["flits"].append(flit)
                epoch["ids"].add(close_index)
            epoch_flits.append(flit)
            events.append(flit)
            row ^= 1

        # ingress close
        if outcome == "bad close":
            blocks = [rng.getrandbits(128) for _ in range(4 * flits)]
            tag, mask = rng.getrandbits(128), rng.getrandbits(128)
            key.count += 1
        else:
            blocks, tag, mask = key.seal(rng, headers, flits)
        if outcome == "bad tag":
            tag ^= 1 << 37
        for index, flit in enumerate(epoch_flits):
            flit["in_blocks"] = blocks[4 * index:4 * index + 4]
        close = {
            "kind": 2, "row": row, "in_id": close_index & 7, "in_flits": min(flits, 127),
            "in_parity": close_index & 1, "in_last_row": row ^ 1, "in_set": ingress_set,
            "in_bad": int(outcome == "bad close"), "in_tag": tag, "in_mask": mask, "closes": [],
        }
        ingress_results.append(int(outcome == "good"))

        # egress closes: the two oldest by first flit, and a requested switch
        # of stream 5 at its next close
        switch_requested = switch_requested or close_index == 2
        order = sorted(open_epochs, key=lambda stream: open_epochs[stream]["first"])
        for stream in order[:2]:
            keysw = int(switch_requested and stream == 5)
            switch_requested = switch_requested and not keysw
            out_key = egress_keys[stream][stream_set[stream]]
            close["closes"].append(close_egress(rng, open_epochs.pop(stream), out_key, stream,
                                                stream_set[stream], keysw, bank_index[stream]))
            bank_index[stream] = (bank_index[stream] + 1) & 3
            if keysw:
                stream_set[stream] ^= 1
                egress_keys[stream][stream_set[stream]].count = 0
        events.append(close)
        row ^= 1
        close_index += 1

    # results of the egress closes, in close order
    egress_results = []
    for event in events:
        if event["kind"] == 2:
            for record in event["closes"]:
                failed = any(not ingress_results[i] for i in record["ids"])
                record["poison"] = int(failed or record["step_poison"])
                egress_results.append(record)

    return ingress_keys, egress_keys, events, ingress_results, egress_results


def write_files(directory, rng, spread, ingress_keys, egress_keys, events, ingress_results, egress_results):
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "keys.hex"), "w") as keys:
        for key in ingress_keys:
            keys.write(f"{key.h:032x}\n")
        for stream in range(8):
            for key in egress_keys[stream]:
                keys.write(f"{key.h:032x}\n")

    # one event per line: kind, row and the cycles to the next event first
    with open(os.path.join(directory, "events.txt"), "w") as lines:
        for event in events:
            gap = SLOT + rng.randrange(1, 6) if spread and rng.random() < 0.2 else SLOT
            gap = event.get("gap", gap)
            fields = [event["kind"], event["row"], gap]
            if event["kind"] == 1:
                fields += [event["in_header"], event["in_first"], event["in_id"], event["in_row_first"],
                           event["in_set"], *event["in_blocks"], event["join"], event["stream"],
                           event["out_header"], event["out_first"], event["out_epoch"], event["out_set"],
                           event["step_poison"], *event["out_blocks"]]
            elif event["kind"] == 2:
                fields += [event["in_id"], event["in_flits"], event["in_parity"], event["in_last_row"],
                           event["in_set"], event["in_bad"], event["in_tag"], event["in_mask"]]
                for slot in range(2):
                    if slot < len(event["closes"]):
                        record = event["closes"][slot]
                        fields += [1, record["stream"], record["epoch"], record["set"], record["header"],
                                   record["keysw"], record["mask"]]
                    else:
                        fields += [0, 0, 0, 0, 0, 0, 0]
            lines.write(" ".join(f"{field:x}" for field in fields) + "\n")

    with open(os.path.join(directory, "ingress_expect.txt"), "w") as lines:
        for result in ingress_results:
            lines.write(f"{result:x}\n")

    # the last ingress epoch that the egress epoch holds flits of
    with open(os.path.join(directory, "egress_expect.txt"), "w") as lines:
        for record in egress_results:
            last_id = max(record["ids"]) if record["ids"] else 0
            tag = record["tag"] ^ ((1 << 128) - 1) if record["poison"] else record["tag"]
            header = record["header"] | (record["poison"] << 8)
            lines.write(f"{record['stream']:x} {header:x} {tag:x} {record['keysw']:x} {last_id:x} "
                        f"{record['flits']:x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=".")
    parser.add_argument("--plan", choices=sorted(PLANS), default="mixed")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    plan, streams, routed, spread = PLANS[arguments.plan]
    ingress_keys, egress_keys, events, ingress_results, egress_results = plan_run(rng, plan, streams, routed)
    write_files(arguments.out, rng, spread, ingress_keys, egress_keys, events, ingress_results, egress_results)
    poisoned = sum(record["poison"] for record in egress_results)
    print(f"{len(events)} events, {len(ingress_results)} ingress epochs ({sum(ingress_results)} pass), "
          f"{len(egress_results)} egress epochs ({poisoned} poisoned)")


if __name__ == "__main__":
    main()
