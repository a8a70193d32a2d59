# ------------------------------------------------------------------------------
# mfc_model.py : transaction-level model of the megaflow cache
# ------------------------------------------------------------------------------
import pathlib
import re

TUPLES = 8
BUCKETS = 256
KEY_BITS = 256
KEY_ONES = (1 << KEY_BITS) - 1
DEST_LISTS = 48

# Command operations
OP_INSERT = 0
OP_DELETE = 1

# Status codes
STATUS_INSERTED = 0
STATUS_UPDATED = 1
STATUS_DELETED = 2
STATUS_NOT_FOUND = 3
STATUS_BUCKET_FULL = 4
STATUS_TUPLE_DISABLED = 5
STATUS_BAD_OPERATION = 6

# Ring operations
RING_READ = 0
RING_WRITE = 1
RING_READ_DONE = 2
RING_WRITE_DONE = 3

# Register addresses
CLASS_TOP = 0x0
CLASS_TUPLE = 0x1
REG_STATUS = 0x00
REG_CONTROL = 0x01
REG_DEST0 = 0x40
REG_ENABLE = 0x08
REG_SEED = 0x09

HASH_PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "mfc_hash_pkg.sv"


def load_hash_rows(path=HASH_PACKAGE):
    text = pathlib.Path(path).read_text()
    rows = [int(value, 16) for value in re.findall(r"256'h([0-9a-fA-F_]+)", text)]
    if len(rows) != 8:
        raise ValueError(f"{path}: expected 8 hash rows, found {len(rows)}")
    return rows


HASH_ROWS = load_hash_rows()


def bucket_of(masked_key):
    return sum((bin(masked_key & row).count("1") & 1) << i for i, row in enumerate(HASH_ROWS))


def tuple_address(tuple_index, offset):
    return (CLASS_TUPLE << 12) | (tuple_index << 8) | offset


def top_address(offset):
    return offset


class Entry:
    __slots__ = ("valid", "key", "priority", "action")

    def __init__(self, valid=False, key=0, priority=0, action=0):
        self.valid = valid
        self.key = key
        self.priority = priority
        self.action = action

    def copy(self):
        return Entry(self.valid, self.key, self.priority, self.action)


class MegaflowCache:
    """State after every transaction, in the order the ports complete them."""

    def __init__(self):
        self.reset()

    # Resets and clear walk

    def reset(self):
        self.masks = [0] * TUPLES
        self.enables = [0] * TUPLES
        self.dests = [0] * DEST_LISTS
        self.clear()

    def clear(self):
        self.tables = [[[Entry(), Entry()] for _ in range(BUCKETS)] for _ in range(TUPLES)]

    # Register ring

    def ring_write(self, address, data):
        """Return True when a node takes the write (write done)."""
        node_class = address >> 12 & 0xF
        node = address >> 8 & 0xF
        offset = address & 0xFF
        data &= 0xFFFFFFFF
        if node_class == CLASS_TOP and node == 0:
            if offset == REG_CONTROL and data & 1:
                self.clear()
            elif REG_DEST0 <= offset < REG_DEST0 + DEST_LISTS:
                self.dests[offset - REG_DEST0] = data
            return True
        if node_class == CLASS_TUPLE and node < TUPLES:
            if offset < 8:
                shift = 32 * offset
                self.masks[node] = self.masks[node] & ~(0xFFFFFFFF << shift) | data << shift
            elif offset == REG_ENABLE:
                self.enables[node] = data & 1
            return True
        return False

    def ring_read(self, address):
        """Return the register value, or None when no node decodes the address."""
        node_class = address >> 12 & 0xF
        node = address >> 8 & 0xF
        offset = address & 0xFF
        if node_class == CLASS_TOP and node == 0:
            if offset == REG_STATUS:
                return TUPLES << 4 | 1
            if REG_DEST0 <= offset < REG_DEST0 + DEST_LISTS:
                return self.dests[offset - REG_DEST0]
            return 0
        if node_class == CLASS_TUPLE and node < TUPLES:
            if offset < 8:
                return self.masks[node] >> 32 * offset & 0xFFFFFFFF
            if offset == REG_ENABLE:
                return self.enables[node]
            return 0
        return None

    # Commands

    def command(self, op, tuple_index, key, priority, action):
        if op not in (OP_INSERT, OP_DELETE):
            return STATUS_BAD_OPERATION
        if tuple_index >= TUPLES or not self.enables[tuple_index]:
            return STATUS_TUPLE_DISABLED
        masked = key & self.masks[tuple_index]
        ways = self.tables[tuple_index][bucket_of(masked)]
        hit = [way.valid and way.key == masked for way in ways]
        if op == OP_INSERT:
            for index in (0, 1):
                if hit[index]:
                    ways[index].priority = priority & 0xFF
                    ways[index].action = action & 0x7FFFFF
                    return STATUS_UPDATED
            for index in (0, 1):
                if not ways[index].valid:
                    ways[index] = Entry(True, masked, priority & 0xFF, action & 0x7FFFFF)
                    return STATUS_INSERTED
            return STATUS_BUCKET_FULL
        for index in (0, 1):
            if hit[index]:
                ways[index].valid = False
                return STATUS_DELETED
        return STATUS_NOT_FOUND

    # Lookups

    def destination(self, action):
        if not action >> 22 & 1:
            return 1 << (action & 0x1F)
        index = action & 0x3F
        return self.dests[index] if index < DEST_LISTS else 0

    def lookup(self, key):
        """Return (hit, action, destination bitmap)."""
        best = None
        for tuple_index in range(TUPLES):
            if not self.enables[tuple_index]:
                continue
            masked = key & self.masks[tuple_index]
            for way in self.tables[tuple_index][bucket_of(masked)]:
                if way.valid and way.key == masked:
                    if best is None or way.priority > best.priority:
                        best = way
                    break
        if best is None:
            return (0, 0, 0)
        return (1, best.action, self.destination(best.action))
