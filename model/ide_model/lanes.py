# ============================================================================
# lanes.py  lane partial hashes and top tag combination
# ============================================================================

from .ghash import multiply

ROWS    = 2
COLUMNS = 4
ONE     = 1 << 127


def power(h, exponent):
    """h to the given power by squaring and multiplying."""
    if exponent < 0:
        raise ValueError("negative power")

    result = ONE
    square = h
    while exponent:
        if exponent & 1:
            result = multiply(result, square)
        square = multiply(square, square)
        exponent >>= 1
    return result


class Lane:
    """Both accumulators of one lane, with the epoch bank entries."""

    def __init__(self):
        self.ingress    = [0, 0]
        self.epoch_bank = {}

    def hash_ingress(self, text, first, parity, h8):
        if first:
            self.ingress[parity] = text
        else:
            self.ingress[parity] = multiply(self.ingress[parity], h8) ^ text

    def step(self, stream, epoch, own, first, text, h4):
        partial, count = self.epoch_bank.get((stream, epoch), (0, 0))
        if first:
            partial, count = 0, 0

        partial = multiply(partial, h4) ^ (text if own else 0)
        self.epoch_bank[stream, epoch] = (partial, count + 1)


class LaneArray:
    """Eight lanes, indexed [row][column], north row first."""

    def __init__(self):
        self.lanes = [[Lane() for _ in range(COLUMNS)] for _ in range(ROWS)]

    def ingress_epoch(self, flits, parity, h):
        """Hash an ingress epoch given as (slots, row) pairs."""
        h8 = power(h, 8)
        seen = [False] * ROWS
        for slots, row in flits:
            for column in range(COLUMNS):
                self.lanes[row][column].hash_ingress(slots[column], not seen[row], parity, h8)
            seen[row] = True

    def ingress_columns(self, parity, last_row, h):
        """Column partials, with the row that took the last flit last in order."""
        h4 = power(h, 4)
        other_row = 1 - last_row
        return [self.lanes[last_row][column].ingress[parity]
                ^ multiply(self.lanes[other_row][column].ingress[parity], h4)
                for column in range(COLUMNS)]

    def egress_epoch(self, stream, epoch, flits, h):
        """Step every lane once per flit of an egress epoch of (slots, row) pairs."""
        h4 = power(h, 4)
        for index, (slots, row) in enumerate(flits):
            for lane_row in range(ROWS):
                for column in range(COLUMNS):
                    self.lanes[lane_row][column].step(stream, epoch, lane_row == row, index == 0,
                                                      slots[column], h4)

    def egress_entry(self, stream, epoch):
        """Column partials and flit count read back from the epoch banks."""
        columns = []
        counts  = set()
        for column in range(COLUMNS):
            partial = 0
            for row in range(ROWS):
                entry_partial, count = self.lanes[row][column].epoch_bank[stream, epoch]
                partial ^= entry_partial
                counts.add(count)
            columns.append(partial)

        if len(counts) != 1:
            raise AssertionError(f"lanes disagree on the flit count: {sorted(counts)}")
        return columns, counts.pop()


# Tag combiner

def aad_accumulator(h, headers):
    """Horner sum of the header AAD blocks, ending with a multiply by H."""
    accumulator = 0
    for start in range(0, len(headers), 8):
        block = 0
        for position, header in enumerate(headers[start:start + 8]):
            block |= header << (112 - 16 * position)
        accumulator = multiply(accumulator ^ block, h)
    return accumulator


def combine(h, aad, columns, flit_count, mask):
    """Epoch tag from the AAD accumulator and the four column partials."""
    if flit_count < 1:
        raise ValueError("an epoch tag needs at least one data flit")

    length = ((16 * flit_count) << 64) | (512 * flit_count)

    tag = multiply(aad, power(power(h, 4), flit_count - 1))
    for partial in columns:
        tag = multiply(tag ^ partial, h)
    tag = multiply(tag ^ length, h)

    return tag ^ mask
