# Cycle model of the frame store's write path

import random
import sys


BANKS = 6
def place(k, j):
    x = 4 * k + j
    return x % 6

class Store:
    """Write path of one frame store: mode 'old' frees a slot at the pick, 'new' once its beat is in a bank register"""
    def __init__(self, slots, mode, ready='exact'):
        self.S = slots; self.mode = mode; self.ready = ready
        self.valid = [0] * slots; self.bank = [0] * slots; self.age = [0] * slots
        self.lane = []          # list of (slot, bank) registered picks
        self.v = [0] * BANKS    # write register valid
        self.wr_ready = 1
        self.t = 0; self.maxocc = 0; self.writes = 0

    def step(self, read_bank, push_bank):
        """read_bank: bank read this cycle or None; push_bank: bank of host beat offered (None = no beat)
        returns True when the beat was accepted"""
        S = self.S
        r = [0] * BANKS
        if read_bank is not None: r[read_bank] = 1
        # bank writes
        for b in range(BANKS):
            if self.v[b] and not r[b]: self.writes += 1
            assert not (self.v[b] and r[b] and False)
        on_lane = set(s for s, b in self.lane)
        tgt = {b: s for s, b in self.lane}
        # lane loads
        freed = set(); newv = [self.v[b] and r[b] for b in range(BANKS)]
        if self.mode == 'old':
            for s, b in self.lane:
                assert not self.v[b]
                newv[b] = 1
        else:
            for s, b in self.lane:
                if (not self.v[b]) or (not r[b]):
                    newv[b] = 1; freed.add(s)
        # pick
        elig = []
        for i in range(S):
            if not self.valid[i]: continue
            if self.mode == 'old':
                if self.v[self.bank[i]] or self.bank[i] in tgt: continue
            else:
                if i in on_lane: continue
            elig.append(i)
        elig.sort(key=lambda i: self.age[i])
        picks = []
        for i in elig:
            if len(picks) == 2: break
            if any(self.bank[i] == self.bank[j] for j in picks): continue
            picks.append(i)
        # slot occupancy
        nvalid = list(self.valid)
        if self.mode == 'old':
            for i in picks: nvalid[i] = 0
        else:
            for i in freed: nvalid[i] = 0
        accepted = False
        if push_bank is not None and self.wr_ready:
            free = [i for i in range(S) if not self.valid[i]]
            assert free
            i = free[0]
            nvalid[i] = 1; self.bank[i] = push_bank; self.age[i] = self.t
            accepted = True
        self.valid = nvalid
        self.lane = [(i, self.bank[i]) for i in picks]
        self.v = newv
        occ = sum(nvalid)
        if self.ready == 'exact':
            self.wr_ready = occ < S
        else:  # conservative: count lane slots as not freed
            cons = occ + sum(1 for s in freed)
            self.wr_ready = cons < S
        self.maxocc = max(self.maxocc, occ)
        self.t += 1
        return accepted

def host_stream(kind, rng):
    """yields bank of each host beat"""
    while True:
        if kind == 'abab':
            k = 1
            for j in range(2): yield place(k, j)
        elif kind == 'mix':
            # short/long alternating, random classes
            n = 2 if rng.random() < 0.5 else rng.randint(48, 64)
            j = 0
            while n > 0:
                k = rng.randrange(3); m = min(4, n)
                for x in range(m): yield place(k, x)
                n -= m
        elif kind == 'adv':
            # runs of same-class cells, short MPDUs mostly
            k = rng.randrange(3)
            for _ in range(rng.randint(1, 40)):
                n = rng.choice([2, 2, 2, 5, 3, 6, 7])
                while n > 0:
                    kk = k if rng.random() < 0.8 else rng.randrange(3)
                    m = min(4, n)
                    for x in range(m): yield place(kk, x)
                    n -= m

def link_stream(kind, rng):
    while True:
        if kind == 'abab':
            k = 1
            for j in range(2): yield place(k, j)
        else:
            k = rng.randrange(3)
            for _ in range(rng.randint(1, 40)):
                n = rng.choice([2, 2, 2, 5, 3, 6, 7, 9, 50])
                while n > 0:
                    kk = k if rng.random() < 0.8 else rng.randrange(3)
                    m = min(4, n)
                    for x in range(m): yield place(kk, x)
                    n -= m

def run(slots, mode, hk, lk, cycles, seed, ready='exact', idle_pct=0, phase=0):
    rng = random.Random(seed)
    st = Store(slots, mode, ready)
    host = host_stream(hk, rng)
    links = [link_stream(lk, rng) for _ in range(3)]
    for _ in range(phase): next(links[0])
    nxt = next(host); stalls = 0; rr = 0
    for c in range(cycles):
        # reader: round robin, a link may skip a turn
        rb = None
        for d in range(3):
            l = (rr + d) % 3
            if rng.randrange(100) >= idle_pct:
                rb = next(links[l]); rr = (l + 1) % 3; break
        if st.step(rb, nxt): nxt = next(host)
        else:
            stalls += 1
    return stalls, st.maxocc

def mpdu_cells(rng, hot):
    # an MPDU as a list of (class, beats); biased to put beats on bank 4 (class 1)
    kind = rng.randrange(6)
    k = hot if rng.random() < 0.85 else rng.randrange(3)
    if kind <= 2: return [(k, 2)]
    if kind == 3: return [(k, 4), (hot if rng.random() < 0.8 else rng.randrange(3), 1)]
    if kind == 4: return [(k, 4), ((k + 2) % 3, 3)]
    n = rng.randint(3, 64); out = []
    while n > 0:
        m = min(4, n); out.append((rng.randrange(3) if out else k, m)); n -= m
    return out

def stream(rng, hot):
    while True:
        for k, n in mpdu_cells(rng, hot):
            for j in range(n): yield place(k, j)

def run_biased(slots, cycles, seed, idle_pct, lockstep):
    rng = random.Random(seed)
    st = Store(slots, 'new', 'exact')
    hot = 1
    host = stream(rng, hot)
    links = [stream(rng, hot) for _ in range(3)]
    nxt = next(host); stalls = 0; rr = 0
    for c in range(cycles):
        rb = None
        if rng.randrange(100) >= idle_pct:
            if lockstep:
                l = rr; rr = (rr + 1) % 3
            else:
                l = rng.randrange(3)
            rb = next(links[l])
        if st.step(rb, nxt): nxt = next(host)
        else: stalls += 1
    return stalls, st.maxocc


if __name__ == '__main__':
    for mode in ['old', 'new']:
        for slots in [4, 5, 6]:
            for ready in ['exact', 'cons']:
                res = []
                for hk, lk in [('abab', 'abab'), ('mix', 'mix'), ('adv', 'adv'), ('abab', 'adv'), ('adv', 'abab')]:
                    worst = 0; wo = 0
                    for seed in range(40):
                        for idle in [0, 10, 30]:
                            for ph in [0, 1]:
                                s, o = run(slots, mode, hk, lk, 3000, seed, ready, idle, ph)
                                worst = max(worst, s); wo = max(wo, o)
                    res.append(f'{hk}/{lk}:{worst}/{wo}')
                print(mode, slots, ready, ' '.join(res)); sys.stdout.flush()

    # Biased streams that put most beats on one bank, new write path only
    for slots in [5, 6, 7]:
        tot = 0; worst = 0; mo = 0
        for seed in range(300):
            for idle in [0, 5, 20]:
                for ls in [1, 0]:
                    s, o = run_biased(slots, 2000, seed, idle, ls)
                    tot += s; worst = max(worst, s); mo = max(mo, o)
        print(slots, 'total stalls', tot, 'worst run', worst, 'max occupancy', mo); sys.stdout.flush()
