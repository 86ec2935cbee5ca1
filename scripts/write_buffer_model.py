# Cycle model of the frame store's write path

import collections
import random
import sys


BANKS = 6
def place(k, j):
    x = 4 * k + j
    return x % 6

class Store:
    """Write path of one frame store. Modes: 'old' frees a slot at the pick, 'new' once its beat is in a bank
    register, 'age' as 'new' with each bank's beats picked in arrival order, 'keep' as 'age' with a lane holding
    its beat until the bank register loads it"""
    def __init__(self, slots, mode, ready='exact'):
        self.S = slots; self.mode = mode; self.ready = ready
        self.valid = [0] * slots; self.bank = [0] * slots; self.age = [0] * slots
        self.lane = [None, None]        # (slot, bank) on lanes 0 and 1
        self.v = [0] * BANKS            # write register valid
        self.reg = [0] * BANKS          # age of the beat in the write register
        self.arrivals = [collections.deque() for _ in range(BANKS)]
        self.ordered = mode in ('age', 'keep')
        self.wr_ready = 1
        self.t = 0; self.maxocc = 0; self.writes = 0

    def waits(self, i, skip):
        # an older buffered beat for the same bank, outside skip
        return any(self.valid[j] and j != i and j not in skip and self.bank[j] == self.bank[i]
                   and self.age[j] < self.age[i] for j in range(self.S))

    def step(self, read_bank, push_bank):
        """read_bank: bank read this cycle or None; push_bank: bank of host beat offered (None = no beat)
        returns True when the beat was accepted"""
        S = self.S
        r = [0] * BANKS
        if read_bank is not None: r[read_bank] = 1

        # bank writes
        for b in range(BANKS):
            if self.v[b] and not r[b]:
                self.writes += 1
                if self.ordered:
                    assert self.reg[b] == self.arrivals[b].popleft(), f'bank {b} written out of arrival order'
        lanes = [x for x in self.lane if x is not None]
        on_lane = set(s for s, b in lanes)
        tgt = {b: s for s, b in lanes}
        if self.ordered:
            assert len(tgt) == len(lanes), 'two lanes carry beats for one bank'

        # lane loads
        room = [not self.v[b] or not r[b] for b in range(BANKS)]
        freed = set(); newv = [self.v[b] and r[b] for b in range(BANKS)]
        if self.mode == 'old':
            for s, b in lanes:
                assert not self.v[b]
                newv[b] = 1
        else:
            for s, b in lanes:
                if room[b]:
                    newv[b] = 1; freed.add(s); self.reg[b] = self.age[s]

        # eligible beats
        elig = []
        for i in range(S):
            if not self.valid[i]: continue
            if self.mode == 'old':
                if self.v[self.bank[i]] or self.bank[i] in tgt: continue
            else:
                if i in on_lane: continue
            if self.mode == 'age' and self.waits(i, ()): continue
            if self.mode == 'keep' and self.waits(i, on_lane): continue
            elig.append(i)
        elig.sort(key=lambda i: self.age[i])
        if self.ordered:
            assert len(set(self.bank[i] for i in elig)) == len(elig), 'two eligible beats for one bank'

        # pick
        picks = []
        for i in elig:
            if len(picks) == 2: break
            if any(self.bank[i] == self.bank[j] for j in picks): continue
            picks.append(i)
        nlane = [(i, self.bank[i]) for i in picks] + [None] * (2 - len(picks))

        # keep a lane's beat until its register loads it
        if self.mode == 'keep':
            keep = [x is not None and not room[x[1]] for x in self.lane]
            def beside(kept):
                return next(((i, self.bank[i]) for i in elig if self.bank[i] != kept[1]), None)
            if keep[0] and keep[1]:
                nlane = list(self.lane)
            elif keep[0]:
                nlane = [self.lane[0], beside(self.lane[0])]
            elif keep[1]:
                nlane = [beside(self.lane[1]), self.lane[1]]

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
            self.arrivals[push_bank].append(self.t)
            accepted = True
        self.valid = nvalid
        self.lane = nlane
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

def run_step(slots, mode, link_banks, offset, cycles, beats=112):
    """three links in step, each bank of link_banks read three cycles in a row; the host writes two-beat
    class-1 MPDUs from cycle offset on. Also returns the stalls before the host's first beats are taken"""
    st = Store(slots, mode)
    stalls = 0; early = 0; taken = 0
    for c in range(cycles):
        rb = link_banks[(c // 3) % len(link_banks)]
        push = place(1, taken % 2) if c >= offset else None
        if st.step(rb, push): taken += 1
        elif push is not None:
            stalls += 1
            if taken < beats: early += 1
    return stalls, st.maxocc, early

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

def run_biased(slots, cycles, seed, idle_pct, lockstep, mode='new'):
    rng = random.Random(seed)
    st = Store(slots, mode, 'exact')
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
    slots = 6
    modes = ['new', 'age', 'keep']
    print(f'{slots} slots, most host stalls in one run / most slots held')
    print(f'{"pattern":<16}' + ''.join(f'{m:>10}' for m in modes)); sys.stdout.flush()

    # random host and link patterns
    for hk, lk in [('abab', 'abab'), ('mix', 'mix'), ('adv', 'adv'), ('abab', 'adv'), ('adv', 'abab')]:
        row = []
        for mode in modes:
            worst = 0; wo = 0
            for seed in range(20):
                for idle in [0, 10, 30]:
                    for ph in [0, 1]:
                        s, o = run(slots, mode, hk, lk, 3000, seed, 'exact', idle, ph)
                        worst = max(worst, s); wo = max(wo, o)
            row.append(f'{worst}/{wo}')
        print(f'{hk + "/" + lk:<16}' + ''.join(f'{x:>10}' for x in row)); sys.stdout.flush()

    # streams that put most beats on bank 4
    row = []
    for mode in modes:
        worst = 0; wo = 0
        for seed in range(100):
            for idle in [0, 5, 20]:
                for ls in [1, 0]:
                    s, o = run_biased(slots, 2000, seed, idle, ls, mode)
                    worst = max(worst, s); wo = max(wo, o)
        row.append(f'{worst}/{wo}')
    print(f'{"biased":<16}' + ''.join(f'{x:>10}' for x in row)); sys.stdout.flush()

    # links in step, host 0 to 5 cycles after the reads
    early = {}
    for name, banks in [('abab in step', [4, 5]), ('runs', [4, 5, 0, 1])]:
        row = []
        for mode in modes:
            worst = 0; wo = 0; first = []
            for offset in range(6):
                s, o, e = run_step(slots, mode, banks, offset, 3000)
                worst = max(worst, s); wo = max(wo, o); first.append(e)
            row.append(f'{worst}/{wo}')
            early[name, mode] = first
        print(f'{name:<16}' + ''.join(f'{x:>10}' for x in row)); sys.stdout.flush()

    # stalls in the first 112 host beats of the in-step runs, by host offset
    print('runs, stalls in the first 112 beats at offsets 0..5:')
    for mode in modes:
        print(f'  {mode:<6}', ' '.join(str(e) for e in early['runs', mode]))
