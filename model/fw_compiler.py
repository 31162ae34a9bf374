# ----------------------------------------------------------------------------
# fw_compiler.py  perfect-hash table compiler for flow lists
# ----------------------------------------------------------------------------

import random

from fw_model import ENTRIES, hash_key


class Flow:
    """One flow: its key, policy and initial state, and where it landed."""

    def __init__(self, name, key, policy, state):
        self.name = name
        self.key = key
        self.policy = policy
        self.state = state
        self.index = None
        self.bucket = None


class Tables:
    def __init__(self, seed, displacements, flows):
        self.seed = seed
        self.displacements = displacements
        self.flows = flows

    def displacement_words(self):
        """Displacement words as the table holds them, four buckets a word."""
        words = []
        for word in range(ENTRIES // 4):
            value = 0
            for lane in range(4):
                value |= self.displacements[4 * word + lane] << (16 * lane)
            words.append(value)
        return words


def place(flows, seed):
    """Displacements for one seed, or None when a bucket cannot be placed."""
    buckets = {}
    for flow in flows:
        bucket, base = hash_key(flow.key, seed)
        buckets.setdefault(bucket, []).append((base, flow))

    displacements = [0] * ENTRIES
    used = set()
    placement = {}
    order = sorted(buckets, key=lambda bucket: (-len(buckets[bucket]), bucket))
    for bucket in order:
        bases = [base for base, _ in buckets[bucket]]
        for displacement in range(ENTRIES):
            indices = [base ^ displacement for base in bases]
            if len(set(indices)) == len(indices) and not used.intersection(indices):
                break
        else:
            return None
        displacements[bucket] = displacement
        used.update(indices)
        for index, (_, flow) in zip(indices, buckets[bucket]):
            placement[flow.name] = (bucket, index)
    return displacements, placement


def compile_tables(flows, first_seed=None, attempts=64, rng_seed=1):
    """Place every flow, trying seeds until all buckets place."""
    names = [flow.name for flow in flows]
    keys = [flow.key for flow in flows]
    assert len(set(names)) == len(names), "flow names repeat"
    assert len(set(keys)) == len(keys), "two flows share one key"
    assert len(flows) <= ENTRIES

    rng = random.Random(rng_seed)
    seeds = [] if first_seed is None else [first_seed]
    seeds += [rng.getrandbits(20) for _ in range(attempts)]
    for seed in seeds:
        result = place(flows, seed)
        if result is None:
            continue
        displacements, placement = result
        for flow in flows:
            flow.bucket, flow.index = placement[flow.name]
        return Tables(seed, displacements, flows)
    raise RuntimeError("no seed placed all %d flows" % len(flows))
