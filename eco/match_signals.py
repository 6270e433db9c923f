# ============================================================
# match_signals.py : match-loop terms of the RTL, bit-parallel
# ============================================================

import re

NUM_PORTS = 4
MASK_W = 2
SET_W = 3
CNT_W = 3
TOTAL_W = 5
ENTRY_W = 6


def pair(low, high):
    return low * (2 * NUM_PORTS - low - 1) // 2 + high - low - 1


# ------------------------------------------------------------
# Registers by name
# ------------------------------------------------------------
# Synthesis names a register after one of the wires that it drives. The
# match stage's registers take the names of set 0's ports, and the upper
# bit of first_port that of ahead[7] (ahead[1][3]), which equals it.
PLACES = ["u_match/{name}", "u_match/g_set\\[0\\].u_set.{name}", "u_match/u_alloc.{name}",
          "u_regs/{name}", "u_retire/{name}"]
ALIASES = {("first_port", 1): ("ahead", 7)}


class Registers:
    def __init__(self, flops):
        self.index = {}
        pattern = re.compile(r"^(.*?)(?:\\\[(\d+)\\\])?\$")
        for name in flops:
            match = pattern.match(name)
            if match:
                bit = int(match.group(2)) if match.group(2) is not None else None
                self.index[(match.group(1), bit)] = name

    def flop(self, name, bit=None):
        for place in PLACES:
            found = self.index.get((place.format(name=name), bit))
            if found:
                return found
        if (name, bit) in ALIASES:
            return self.flop(*ALIASES[(name, bit)])
        raise KeyError(f"register {name}[{bit}] not found")


# ------------------------------------------------------------
# Sliced arithmetic on bit-parallel words
# ------------------------------------------------------------
def add(a, b, mask):
    result = []
    carry = 0
    for bit in range(max(len(a), len(b))):
        x = a[bit] if bit < len(a) else 0
        y = b[bit] if bit < len(b) else 0
        result.append(x ^ y ^ carry)
        carry = (x & y) | (carry & (x ^ y))
    return result


def equal(a, b, mask):
    result = mask
    for x, y in zip(a, b):
        result &= ~(x ^ y) & mask
    return result


# ------------------------------------------------------------
# Loop terms of revision A
# ------------------------------------------------------------
def loop_terms(registers, flop_values, mask):
    def bits(name, width, offset=0):
        return [flop_values[registers.flop(name, offset + bit)] for bit in range(width)]

    def bit(name, index=None):
        return flop_values[registers.flop(name, index)]

    merge_en = bit("merge_en")
    combine_en = bit("combine_en")
    close_valid = bit("close_valid")
    close_entry = bits("close_entry", ENTRY_W)
    first_port = bits("first_port", 2)
    valid = [bit("match_valid", q) for q in range(NUM_PORTS)]
    match_mask = [bits("match_mask", MASK_W, q * MASK_W) for q in range(NUM_PORTS)]
    match_set = [bits("match_set", SET_W, q * SET_W) for q in range(NUM_PORTS)]
    view_open = [bit("view_open", q) for q in range(NUM_PORTS)]
    view_way = [bits("view_way", 2, q * 2) for q in range(NUM_PORTS)]
    view_issued = [bit("view_issued", q) for q in range(NUM_PORTS)]
    view_mask = [bits("view_mask", MASK_W, q * MASK_W) for q in range(NUM_PORTS)]
    view_count = [bits("view_count", CNT_W, q * CNT_W) for q in range(NUM_PORTS)]
    view_total = [bits("view_total", TOTAL_W, q * TOTAL_W) for q in range(NUM_PORTS)]
    pair_addr = bits("pair_addr", 6)

    def covers(outer, inner):
        return equal([i & ~o & mask for o, i in zip(outer, inner)], [0] * MASK_W, mask)

    # order[k] = k - first_port; ahead[q][r] = order[r] < order[q]
    order = []
    for k in range(NUM_PORTS):
        code = [(mask if (k >> b) & 1 else 0) for b in range(2)]
        negated = add([~x & mask for x in first_port], [mask, 0], mask)
        order.append(add(code, negated, mask)[:2])

    def less(a, b):
        return (~a[1] & b[1] | (~(a[1] ^ b[1]) & ~a[0] & b[0])) & mask

    ahead = [[less(order[r], order[q]) for r in range(NUM_PORTS)] for q in range(NUM_PORTS)]
    same = [[mask if q == r else pair_addr[pair(min(q, r), max(q, r))] for r in range(NUM_PORTS)]
            for q in range(NUM_PORTS)]
    earlier = [[valid[q] & valid[r] & same[q][r] & ahead[q][r] for r in range(NUM_PORTS)]
               for q in range(NUM_PORTS)]

    open_ok = []
    for q in range(NUM_PORTS):
        entry = view_way[q] + match_set[q] + [0] * (ENTRY_W - 2 - SET_W)
        close_now = close_valid & equal(close_entry, entry, mask)
        term = (combine_en & ~view_issued[q]) | covers(view_mask[q], match_mask[q])
        open_ok.append(merge_en & view_open[q] & ~close_now & ~view_count[q][CNT_W - 1] & term & mask)

    hit_open, want_new, rank, position, clear = [], [], [], [], []
    for q in range(NUM_PORTS):
        others = mask
        for r in range(NUM_PORTS):
            others &= (~earlier[q][r] | open_ok[r]) & mask
        clear.append(others)
        hit_open.append(valid[q] & open_ok[q] & others)
        want_new.append(valid[q] & ~open_ok[q] & others & mask)
        count = [0, 0]
        for r in range(NUM_PORTS):
            count = add(count, [earlier[q][r], 0], mask)[:2]
        rank.append(count)
        position.append(add(view_total[q], count, mask)[:TOTAL_W])

    new_ok = [[merge_en & (combine_en | covers(match_mask[a], match_mask[q])) for a in range(NUM_PORTS)]
              for q in range(NUM_PORTS)]
    new_path = []
    new_position = []
    for q in range(NUM_PORTS):
        row, places = [], []
        for a in range(NUM_PORTS):
            path = earlier[q][a] & new_ok[q][a]
            place = [mask, 0]
            for r in range(NUM_PORTS):
                before = earlier[q][r] & ahead[r][a]
                path &= (~before | new_ok[r][a]) & mask
                place = add(place, [before, 0], mask)[:2]
            row.append(path)
            places.append(place)
        new_path.append(row)
        new_position.append(places)

    return {"ahead": ahead, "earlier_same": earlier, "open_ok": open_ok, "hit_open": hit_open,
            "want_new": want_new, "rank": rank, "position": position, "new_ok": new_ok,
            "new_path": new_path, "new_position": new_position, "merge_en": merge_en,
            "combine_en": combine_en, "valid": valid, "clear": clear}
