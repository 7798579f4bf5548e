NODES = 1024
T_END = 0xFFFFFF
ONE = 1 << 22
STACK_ROWS = 3
STEP_LIMIT = 1 << 20


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def popcount(value):
    return bin(value).count("1")


# RECORDS

def make_ray(ray_id, origin, recip):
    word = ray_id & 0xFFFF
    for axis in range(3):
        word |= (origin[axis] & 0xFFFFFF) << (16 + 24 * axis)
        word |= (recip[axis] & 0xFFFFFF) << (88 + 24 * axis)
    return word


def split_ray(word):
    ray_id = word & 0xFFFF
    origin = [(word >> (16 + 24 * axis)) & 0xFFFFFF for axis in range(3)]
    recip = [(word >> (88 + 24 * axis)) & 0xFFFFFF for axis in range(3)]
    return ray_id, origin, recip


def make_node(child_mask, leaf_mask, child_base, payload, reserved=0, load_end=0):
    return ((child_mask & 0xFF)
            | (leaf_mask & 0xFF) << 8
            | (child_base & 0x3FF) << 16
            | (payload & 0x3FFFFF) << 26
            | (reserved & 0x7FFF) << 48
            | (load_end & 1) << 63)


def split_node(word):
    return (word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0x3FF, (word >> 26) & 0x3FFFFF)


def make_record(ray_id, last, hit, payload, t_entry, t_exit):
    return ((ray_id & 0xFFFF)
            | (last & 1) << 16
            | (hit & 1) << 17
            | (payload & 0x3FFFFF) << 18
            | (t_entry & 0xFFFFFF) << 40
            | (t_exit & 0xFFFFFF) << 64)


def split_record(word):
    return {
        "id": word & 0xFFFF,
        "last": (word >> 16) & 1,
        "hit": (word >> 17) & 1,
        "payload": (word >> 18) & 0x3FFFFF,
        "t_entry": (word >> 40) & 0xFFFFFF,
        "t_exit": (word >> 64) & 0xFFFFFF,
    }


# DISTANCES

def root_distances(origin, recip):
    distances = []
    for axis in range(3):
        r = signed(recip[axis], 24)
        near = signed(ONE - origin[axis], 25)
        far = signed(2 * ONE - origin[axis], 25)
        p_lo = signed((near * r) >> 20, 28)
        p_hi = signed((far * r) >> 20, 28)
        if r < 0:
            distances += [p_hi, p_lo]
        else:
            distances += [p_lo, p_hi]
    return distances


def sign_bits(recip):
    return sum(((recip[axis] >> 23) & 1) << axis for axis in range(3))


def children(distances, signs):
    """Per visiting order j: (child index, entry, exit, child distances)."""
    mids = [signed((distances[2 * a] + distances[2 * a + 1]) >> 1, 28) for a in range(3)]
    result = []
    for j in range(8):
        halves = []
        for a in range(3):
            if (j >> a) & 1:
                halves += [mids[a], distances[2 * a + 1]]
            else:
                halves += [distances[2 * a], mids[a]]
        entry = max(halves[0], halves[2], halves[4])
        exit_ = min(halves[1], halves[3], halves[5], T_END)
        result.append((j ^ signs, entry, exit_, halves))
    return result


# TRAVERSAL

def trace(nodes, ray, stack_rows=STACK_ROWS):
    """Records of one ray (88-bit words) and its counts."""
    ray_id, origin, recip = split_ray(ray)
    root = root_distances(origin, recip)
    signs = sign_bits(recip)

    node, distances, cursor = 0, root, 0
    t_res = 0
    stack = []
    dropped = False
    records = []
    stats = {"steps": 0, "restarts": 0, "pushes": 0, "max_depth": 0, "ties": 0}
    depth = 0

    while True:
        stats["steps"] += 1
        if stats["steps"] > STEP_LIMIT:
            raise RuntimeError(f"ray {ray_id:#x} does not finish")
        child_mask, leaf_mask, child_base, payload = split_node(nodes[node])
        kids = children(distances, signs)
        hits = []
        for c, entry, exit_, _ in kids:
            occupied = (child_mask >> c) & 1
            hits.append(bool(occupied) and entry < exit_ and exit_ > t_res)
            if occupied and (leaf_mask >> c) & 1 and entry < exit_ == t_res:
                stats["ties"] += 1

        chosen = next((j for j in range(cursor, 8) if hits[j]), None)

        if chosen is not None:
            c, entry, exit_, halves = kids[chosen]
            if (leaf_mask >> c) & 1:
                records.append(make_record(ray_id, 0, 1, payload + c, max(entry, t_res), exit_))
                t_res = exit_ & 0xFFFFFF
                cursor = chosen + 1
            else:
                if any(hits[chosen + 1:]):
                    if len(stack) == stack_rows:
                        stack.pop(0)
                        dropped = True
                    stack.append((node, distances, chosen + 1, depth))
                    stats["pushes"] += 1
                node = (child_base + popcount(child_mask & ((1 << c) - 1))) % NODES
                distances = halves
                cursor = 0
                depth += 1
                stats["max_depth"] = max(stats["max_depth"], depth)
            continue

        t_res = max(t_res, min(distances[1], distances[3], distances[5], T_END)) & 0xFFFFFF
        if stack:
            node, distances, cursor, depth = stack.pop()
        elif dropped:
            node, distances, cursor, depth = 0, root, 0, 0
            dropped = False
            stats["restarts"] += 1
        else:
            records.append(make_record(ray_id, 1, 0, 0, 0, 0))
            return records, stats


def trace_all(nodes, rays, stack_rows=STACK_ROWS):
    return [trace(nodes, ray, stack_rows) for ray in rays]
