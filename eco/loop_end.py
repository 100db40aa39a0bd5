import itertools
import random
import re

from eco_patch import Simulator, compile_function, endpoints

CELL = 'sky130_fd_sc_hd__'


# ALIGNER MODEL
# The aligner's packet walk on the random register values of the simulation, one bit per pattern, so
# that the nets of the routed base can be found by what they compute.
class AlignerModel:
    def __init__(self, patch, values):
        self.patch = patch
        self.values = values
        self.mask = patch.mask
        self.blocks = len([name for name in patch.registers(patch.old) if name.startswith('u_fetch_buffer.filled_q[')])
        if not 4 <= self.blocks <= 8:
            raise SystemExit('loop_end: %d fetch-buffer blocks found' % self.blocks)
        self.signal = {}
        self.walk()
        self.credits()

    def register(self, name):
        key = ('reg', name)
        if key not in self.values:
            raise SystemExit('loop_end: register %s is not in the netlist' % name)
        return self.values[key]

    def invert(self, value):
        return value ^ self.mask

    def window_bit(self, window, bit):
        value = 0
        for block in range(self.blocks):
            select = self.register('u_fetch_ctrl.current_q[%d]' % (window * self.blocks + block))
            if bit % 16 < 2:
                select &= self.register('u_fetch_buffer.filled_q[%d]' % block)
            value |= select & self.register('u_fetch_buffer.g_block[%d].data[%d]' % (block, bit))
        return value

    def walk(self):
        N = self.invert
        s = self.signal
        halfword = [[self.window_bit(k // 8, 16 * (k % 8) + bit) for bit in range(16)] for k in range(24)]
        size = [halfword[k][0] for k in range(24)]
        parallel = [halfword[k][1] for k in range(24)]
        for k in range(24):
            for bit in (0, 9, 10, 11, 12, 13, 14, 15):
                s['halfword[%d][%d]' % (k, bit)] = halfword[k][bit]
            loop_branch = halfword[k][0]
            for bit in range(9, 16):
                loop_branch &= halfword[k][bit]
            s['loop_branch[%d]' % k] = loop_branch
        for window in range(3):
            filled = error = 0
            for block in range(self.blocks):
                ready = self.register('u_fetch_ctrl.current_q[%d]' % (window * self.blocks + block)) \
                    & self.register('u_fetch_buffer.filled_q[%d]' % block)
                filled |= ready
                error |= ready & self.register('u_fetch_buffer.g_block[%d].error' % block)
            s['window_filled[%d]' % window] = filled
            s['window_error[%d]' % window] = error

        start = [[0] * 24 for _ in range(9)]
        for k in range(8):
            start[0][k] = self.register('u_aligner.offset_q[%d]' % k)

        def shift(vector, count):
            return [0] * count + vector[:24 - count]

        for i in range(0, 8, 2):
            first = start[i]
            one = [first[k] & N(size[k]) for k in range(23)] + [0]
            two = [first[k] & size[k] for k in range(22)] + [0, 0]
            start[i + 1] = [a | b for a, b in zip(shift(one, 1), shift(two, 2))]
            pair_two = [first[k] & N(size[k]) & N(size[k + 1]) for k in range(22)] + [0, 0]
            pair_three = [first[k] & ((N(size[k]) & size[k + 1]) | (size[k] & N(size[k + 2]))) for k in range(21)] + [0] * 3
            pair_four = [first[k] & size[k] & size[k + 2] for k in range(20)] + [0] * 4
            start[i + 2] = [a | b | c for a, b, c in zip(shift(pair_two, 2), shift(pair_three, 3), shift(pair_four, 4))]

        member = [self.mask] + [0] * 7
        stop = [0] * 8
        for i in range(7):
            for k in range(24):
                stop[i] |= start[i][k] & N(parallel[k])
            member[i + 1] = member[i] & N(stop[i])
        stop[7] = self.mask
        following = [0] * 24
        taken = [0] * 24
        for i in range(8):
            for k in range(24):
                following[k] |= member[i] & stop[i] & start[i + 1][k]
                taken[k] |= member[i] & start[i][k]
        reach_one = reach_two = 0
        for k in range(9, 24):
            reach_one |= following[k]
        for k in range(17, 24):
            reach_two |= following[k]
        for i in range(8):
            s['member[%d]' % i] = member[i]
            for k in range(24):
                if start[i][k]:
                    s['start[%d][%d]' % (i, k)] = start[i][k]
        for k in range(24):
            s['taken[%d]' % k] = taken[k]
            s['next[%d]' % k] = following[k]
        s['reach_one'] = reach_one
        s['reach_two'] = reach_two
        error = s['window_error[0]'] | (reach_one & s['window_error[1]']) | (reach_two & s['window_error[2]'])
        s['error_packet'] = error
        filled = s['window_filled[0]'] & (N(reach_one) | s['window_filled[1]']) & (N(reach_two) | s['window_filled[2]'])
        loop_end = 0
        for k in range(24):
            s['term[%d]' % k] = taken[k] & s['loop_branch[%d]' % k]
            loop_end |= s['term[%d]' % k]
        s['loop_branch_taken'] = loop_end
        s['loop_end'] = N(error) & loop_end
        s['issue'] = N(self.register('u_fetch_ctrl.idle_q')) & N(self.register('u_fetch_ctrl.stopped_q')) \
            & N(self.register('u_issue_queue.full_q')) & filled

    # Fewer than two credits in hand: the credit count against the queued packets plus two.
    def credits(self):
        credit = [self.register('u_issue_queue.credit_q[%d]' % bit) for bit in range(3)]
        valid = [self.register('u_issue_queue.valid_q[%d]' % entry) for entry in range(6)]
        short = 0
        for pattern in range(self.mask.bit_length()):
            count = sum(((credit[bit] >> pattern) & 1) << bit for bit in range(3))
            queued = sum((entry >> pattern) & 1 for entry in valid)
            if count < queued + 2:
                short |= 1 << pattern
        self.signal['credit_short'] = short


# LOOP-END RULE
# The two-credit rule gates the aligner's issue with the packet's loop-end bit. The base's own loop-end
# net was built for the queue's entry flops and arrives about 3 ns after the issue, so a fresh cone is
# built from the instruction starts and the window's halfwords and joined at the first gates behind the
# issue's buffer tree.
class LoopEndRule:
    def __init__(self, patch, report):
        self.patch = patch
        self.lib = patch.lib
        self.report = report
        self.built = 0
        self.centre = None
        self.patch.simulate_old()
        self.model = AlignerModel(patch, patch.values)
        self.shaped_values = self.shaped()
        self.shaped_old = Simulator(patch.old, patch.lib, patch.mask.bit_length(), self.shaped_values).run()
        self.shaped_model = AlignerModel(patch, self.shaped_values)

    # SHAPED PATTERNS
    # Uniform random registers make long packets, late instruction starts and loop branches rare, so a
    # net can match a rare signal by chance. A second set of patterns has one-hot positions and window
    # selects, filled blocks, parallel bits mostly set and loop-branch opcodes common, and every net
    # that the cone takes must match in both.
    def shaped(self):
        width = self.patch.mask.bit_length()
        values = dict(self.patch.values)

        def biased(probability):
            value = 0
            for pattern in range(width):
                if random.random() < probability:
                    value |= 1 << pattern
            return value

        def one_hot(names):
            bits = [0] * len(names)
            for pattern in range(width):
                bits[random.randrange(len(names))] |= 1 << pattern
            for name, value in zip(names, bits):
                values[('reg', name)] = value

        one_hot(['u_aligner.offset_q[%d]' % k for k in range(8)])
        blocks = len([name for name in self.patch.registers(self.patch.old) if name.startswith('u_fetch_buffer.filled_q[')])
        for window in range(3):
            one_hot(['u_fetch_ctrl.current_q[%d]' % (window * blocks + block) for block in range(blocks)])
        for block in range(blocks):
            values[('reg', 'u_fetch_buffer.filled_q[%d]' % block)] = biased(0.9)
            values[('reg', 'u_fetch_buffer.g_block[%d].error' % block)] = biased(0.1)
            for bit in range(128):
                chance = {0: 0.5, 1: 0.85}.get(bit % 16, 0.9 if bit % 16 >= 9 else 0.5)
                values[('reg', 'u_fetch_buffer.g_block[%d].data[%d]' % (block, bit))] = biased(chance)
        return values

    def verify(self):
        patch = self.patch
        old = Simulator(patch.old, patch.lib, patch.mask.bit_length(), self.shaped_values).run()
        new = Simulator(patch.new, patch.lib, patch.mask.bit_length(), self.shaped_values).run()
        old_points = endpoints(patch.old, patch.lib)
        wrong = [key for key, net in endpoints(patch.new, patch.lib).items()
                 if key in old_points and not (key[0] == 'reg' and key[2] == 'C')
                 and patch.value_of(old, old_points[key]) != patch.value_of(new, net)]
        if wrong:
            raise SystemExit('loop_end: %d endpoints differ on the shaped patterns, such as %s' % (len(wrong), wrong[:3]))
        self.line('every endpoint matches on the shaped patterns as well')

    def line(self, text):
        print('loop_end: ' + text)
        self.report.write(text + '\n')

    # Nets of the base that carry a signal, earliest first, each as (arrival, net, positive).
    def nets(self, name):
        value = self.model.signal[name]
        shaped = self.shaped_model.signal[name]
        found = []
        for positive, wanted in ((True, value), (False, value ^ self.patch.mask)):
            for net in self.patch.by_value.get(wanted, ()):
                if net not in self.shaped_old or self.shaped_old[net] != (shaped if positive else shaped ^ self.patch.mask):
                    continue
                if self.patch.usable(net, ()) and self.patch.old.driver.get(net, ('',))[0]:
                    found.append((self.patch.net_arrival(net), net, positive))
        return sorted(found)

    # Of several nets that carry a signal, the one that reaches the cone first, taking 3 ns per mm of
    # distance from the cone's centre, because the window's halfwords have copies all over the channel.
    NS_PER_UM = 0.003

    def literal(self, name, inverted_ns=0.0):
        found = self.nets(name)
        if not found:
            raise SystemExit('loop_end: no net of the base carries %s' % name)
        arrival, net, positive = min(found, key=lambda item: item[0] + self.NS_PER_UM * self.distance(item[1])
                                     + (0.0 if item[2] else inverted_ns))
        return net, positive

    def distance(self, net):
        here = self.patch.where(net)
        if here is None or self.centre is None:
            return 0.0
        return (abs(here[0] - self.centre[0]) + abs(here[1] - self.centre[1])) / 1000.0

    # GATES
    # One cell for the AND or NAND of two to four literals, whatever their polarity.
    AND_FORMS = {(2, 2): ('and2', []), (2, 1): ('and2b', ['A_N']), (2, 0): ('nor2', ['A', 'B']),
                 (3, 3): ('and3', []), (3, 2): ('and3b', ['A_N']), (3, 1): ('nor3b', ['A', 'B']), (3, 0): ('nor3', ['A', 'B', 'C']),
                 (4, 4): ('and4', []), (4, 3): ('and4b', ['A_N']), (4, 2): ('and4bb', ['A_N', 'B_N']),
                 (4, 1): ('nor4b', ['A', 'B', 'C']), (4, 0): ('nor4', ['A', 'B', 'C', 'D'])}
    NAND_FORMS = {(2, 2): ('nand2', []), (2, 1): ('nand2b', ['A_N']), (2, 0): ('or2', ['A', 'B']),
                  (3, 3): ('nand3', []), (3, 2): ('nand3b', ['A_N']), (3, 1): ('or3b', ['A', 'B']), (3, 0): ('or3', ['A', 'B', 'C']),
                  (4, 4): ('nand4', []), (4, 3): ('nand4b', ['A_N']), (4, 2): ('nand4bb', ['A_N', 'B_N']),
                  (4, 1): ('or4b', ['A', 'B', 'C']), (4, 0): ('or4', ['A', 'B', 'C', 'D'])}
    GATE_NS = 0.25

    def gate(self, literals, inverted, drive=1):
        if len(literals) == 1:
            net, positive = literals[0]
            return net, positive != inverted
        forms = self.NAND_FORMS if inverted else self.AND_FORMS
        positives = [l for l in literals if l[1]]
        negatives = [l for l in literals if not l[1]]
        kind, negative_pins = forms[(len(literals), len(positives))]
        master = '%s%s_%d' % (CELL, kind, drive)
        if master not in self.lib:
            master = '%s%s_1' % (CELL, kind)
        info = self.lib[master]
        pins = {}
        for pin, (net, positive) in zip(negative_pins, negatives):
            pins[pin] = net
        rest = [pin for pin in info['inputs'] if pin not in pins]
        for pin, (net, positive) in zip(rest, positives):
            pins[pin] = net
        out = self.patch.name('n')
        output = next(iter(info['outputs']))
        pins[output] = out
        self.add(master, pins)
        self.patch.estimated[out] = max(self.patch.net_arrival(net) for net, _ in literals) + self.GATE_NS
        return out, True

    def add(self, master, pins):
        info = self.lib[master]
        inputs = {pin: self.value(pins[pin]) for pin in info['inputs']}
        for pin, text in info['outputs'].items():
            self.patch.old_value[pins[pin]] = compile_function(text, info['inputs'])(inputs) & self.patch.mask
        self.patch.add_cell(master, pins)
        self.built += 1

    def value(self, net):
        return self.patch.old_value[net]

    def check(self, net, positive, name):
        wanted = self.model.signal[name] if positive else self.model.signal[name] ^ self.patch.mask
        if self.value(net) != wanted:
            raise SystemExit('loop_end: the cone for %s computes another function' % name)
        return net

    # REPORT OF THE CANDIDATES
    def survey(self):
        self.line('candidate nets at the slow corner, earliest of each (arrival ns, net, polarity)')
        names = ['member[%d]' % i for i in range(1, 8)] + ['taken[%d]' % k for k in range(22)] + \
                ['loop_branch[%d]' % k for k in range(22)] + ['window_error[%d]' % w for w in range(3)] + \
                ['reach_one', 'reach_two', 'error_packet', 'loop_end', 'issue', 'credit_short']
        for name in names:
            found = self.nets(name)
            text = ', '.join('%.2f %s %s' % (a, n, '+' if p else '-') for a, n, p in found[:2]) if found else 'none'
            self.line('  %-18s %s' % (name, text))
        self.line('instruction starts, the latest of the earliest nets over the halfwords (ns)')
        for i in range(1, 8):
            earliest = [self.nets(name)[0][0] for name in self.model.signal
                        if name.startswith('start[%d][' % i) and self.nets(name)]
            self.line('  start[%d]           %.2f (%d halfwords)' % (i, max(earliest), len(earliest)))

    # CUT
    # The net at which the rule enters: a net in the issue's fan-in, or the issue itself, whose loads all
    # end in the issue's function, so that ANDing it with the rule (or ORing its complement) leaves every
    # endpoint behind it equal to the revision's. Of those that qualify, the one whose first gates can
    # wait longest for the rule is taken.
    def cut(self, allow):
        patch = self.patch
        patch.simulate_old()
        issue = self.nets('issue')
        if not issue:
            raise SystemExit('loop_end: no net of the base carries the issue')
        candidates = set()
        stack = [(net, 0) for _, net, _ in issue]
        while stack:
            net, depth = stack.pop()
            if net in candidates:
                continue
            candidates.add(net)
            driver = patch.old.driver.get(net)
            if depth < 4 and driver and driver[0] and not patch.old_sim.is_source(driver[0]):
                master, pins = patch.old.cells[driver[0]]
                for pin in self.lib[master]['inputs']:
                    stack.append((pins[pin][0], depth + 1))
        mask = patch.mask
        width = mask.bit_length()
        shaped = Simulator(patch.old, patch.lib, width, self.shaped_values)
        shaped_value = shaped.run()
        shaped_new = Simulator(patch.new, patch.lib, width, self.shaped_values).run()
        sets = [(patch.old_sim, patch.old_value, patch.new_value), (shaped, shaped_value, shaped_new)]
        differ = [{key for key, net in patch.old_points.items() if key in patch.new_points
                   and patch.value_of(old_value, net) != patch.value_of(new_value, patch.new_points[key])}
                  for _, old_value, new_value in sets]
        best = None
        for net in sorted(candidates):
            region = patch.tfo(net)
            points = [(key, old_net) for key, old_net in patch.old_points.items() if old_net in region and key in patch.new_points]
            if not points:
                continue
            for positive in (True, False):
                left = 0
                for (simulator, old_value, new_value), before in zip(sets, differ):
                    allow_value = old_value[allow]
                    forced = old_value[net] & allow_value if positive else old_value[net] | (allow_value ^ mask)
                    changed = simulator.forward(net, forced)
                    wrong = {key for key, old_net in points
                             if changed.get(old_net, old_value.get(old_net)) != patch.value_of(new_value, patch.new_points[key])}
                    left += len(wrong | (before - {key for key, _ in points}))
                for required, joins in self.entries(net, positive):
                    if best is None or (left, -required) < (best[0], -best[1]):
                        best = (left, required, net, positive, joins)
        total = sum(len(before) for before in differ)
        if best is None or best[0] >= total:
            raise SystemExit('loop_end: no net of the issue takes the rule')
        self.line('%d endpoints differ before the rule on both pattern sets, %d after it' % (total, best[0]))
        return best[1:]

    # Ways in: the net's own driver replaced by a gate with one more input, or each first gate behind the
    # net's buffer tree so replaced. A wider gate is taken to cost about 0.1 ns.
    WIDER_NS = 0.1

    def entries(self, net, positive):
        found = []
        driver = self.patch.old.driver[net][0]
        if self.wider(driver, positive, True) is not None:
            found.append((self.patch.required(net) - self.WIDER_NS, [(driver, net, positive, True)]))
        joins = self.tree(net, positive)
        if joins and all(self.wider(cell, load_positive, False) is not None for cell, _, load_positive in joins):
            found.append((min(self.patch.required(load_net) for _, load_net, _ in joins) - self.WIDER_NS,
                          [(cell, load_net, load_positive, False) for cell, load_net, load_positive in joins]))
        return found

    # The buffers and inverters behind a net, each net with its polarity, down to the first gates that
    # compute with it.
    def tree(self, root, positive):
        joins = []
        stack = [(root, positive)]
        while stack:
            net, positive = stack.pop()
            for cell, pin, bit in self.patch.old.loads.get(net, ()):
                if not cell or self.patch.is_diode(cell):
                    continue
                master = self.patch.old.cells[cell][0]
                kind = re.sub(r'_\d+$', '', master[len(CELL):])
                if kind in ('buf', 'clkbuf', 'inv', 'clkinv'):
                    out = self.patch.old.cells[cell][1][next(iter(self.lib[master]['outputs']))][0]
                    stack.append((out, positive if kind.endswith('buf') else not positive))
                else:
                    joins.append((cell, net, positive))
        return joins

    # A gate of the same kind with one more input, which takes the rule. At a driver the output takes
    # the rule (AND where positive, else OR of its complement); at a load the input net does.
    AT_LOAD = {('nand2', True): ('nand3', 'C'), ('and2', True): ('and3', 'C'), ('nand3', True): ('nand4', 'D'),
               ('and3', True): ('and4', 'D'), ('nor2', False): ('nor3b', 'C_N'), ('or2', False): ('or3b', 'C_N'),
               ('nor3', False): ('nor4b', 'D_N'), ('or3', False): ('or4b', 'D_N')}
    AT_DRIVER = {('nand2', False): ('nand3', 'C'), ('nand3', False): ('nand4', 'D'), ('and2', True): ('and3', 'C'),
                 ('and3', True): ('and4', 'D'), ('nor2', True): ('nor3b', 'C_N'), ('nor3', True): ('nor4b', 'D_N'),
                 ('or2', False): ('or3b', 'C_N'), ('or3', False): ('or4b', 'D_N')}

    def wider(self, cell, positive, at_driver):
        if not cell or cell not in self.patch.old.cells:
            return None
        master = self.patch.old.cells[cell][0]
        kind = re.sub(r'_\d+$', '', master[len(CELL):])
        return (self.AT_DRIVER if at_driver else self.AT_LOAD).get((kind, positive))

    # JOINS
    # Each first gate behind the tree is replaced by one of its kind with one more input, which takes
    # the rule.
    WIDER = {('nand2', True): ('nand3', 'C', True), ('and2', True): ('and3', 'C', True),
             ('nor2', False): ('nor3b', 'C_N', True), ('or2', False): ('or3b', 'C_N', True),
             ('nand3', True): ('nand4', 'D', True), ('nor3', False): ('nor4b', 'D_N', True)}

    def join(self, cell, positive, at_driver, allow):
        master, pins = self.patch.old.cells[cell]
        new_kind, new_pin = self.wider(cell, positive, at_driver)
        drive = int(re.search(r'_(\d+)$', master).group(1))
        sizes = sorted(int(m.rsplit('_', 1)[1]) for m in self.lib if re.fullmatch(CELL + new_kind + r'_\d+', m))
        size = max([s for s in sizes if s <= drive] or sizes[:1])
        new_master = '%s%s_%d' % (CELL, new_kind, size)
        info = self.lib[master]
        new_pins = {p: nets[0] for p, nets in pins.items() if p in info['inputs'] or p in info['outputs']}
        new_pins[new_pin] = allow
        del self.patch.old.cells[cell]
        self.patch.edits.append(['remove', cell])
        self.patch.removed.append(cell)
        self.patch.add_cell(new_master, new_pins)
        self.built += 1
        if not at_driver or size >= drive:
            return '%s %s -> %s' % (cell, master[len(CELL):], new_master[len(CELL):])

        # A wider gate of the driver's strength does not exist, so two share the loads, split by place.
        output = next(iter(self.lib[new_master]['outputs']))
        source = new_pins[output]
        self.patch.old.connect()
        loads = [load for load, _, _ in self.patch.old.loads.get(source, ()) if load and not self.patch.is_diode(load)]
        diodes = [load for load, _, _ in self.patch.old.loads.get(source, ()) if load and self.patch.is_diode(load)]
        loads.sort(key=lambda load: self.patch.positions.get(load, (0, 0)))
        twin_pins = dict(new_pins)
        twin_pins[output] = self.patch.name('n')
        self.patch.add_cell(new_master, twin_pins)
        self.built += 1
        keep = loads[:(len(loads) + 1) // 2] + diodes
        self.patch.move_loads(source, twin_pins[output], keep)
        self.patch.old_value[twin_pins[output]] = self.patch.old_value.get(source)
        return '%s %s -> two %s, %d and %d loads' % (cell, master[len(CELL):], new_master[len(CELL):],
                                                   len(keep) - len(diodes), len(loads) - len(keep) + len(diodes))

    # CONE
    def build(self):
        mask = self.patch.mask
        issue = self.nets('issue')
        if issue:
            arrival, net, _ = issue[0]
            self.line('issue at %s, arrival %.2f ns, required %.2f ns' % (net, arrival, self.patch.required(net)))

        # Loop branch of each halfword, in two groups of four bits, with the instruction start. The cone
        # stands where the instruction starts are.
        starts = [self.nets('taken[%d]' % k)[0][1] for k in range(24) if self.model.signal['taken[%d]' % k] != 0]
        places = sorted(self.patch.where(net) for net in starts if self.patch.where(net) is not None)
        self.centre = (sorted(x for x, _ in places)[len(places) // 2], sorted(y for _, y in places)[len(places) // 2])
        self.line('cone centre (%.1f, %.1f) um' % (self.centre[0] / 1000.0, self.centre[1] / 1000.0))
        # A term of a positive instruction start is its NAND with the halfword's loop-branch bits. Where
        # only the start's complement is early, the term is a NOR with the bits' NAND, so that the late
        # start never passes an inverting input.
        lows_of_starts = []
        highs = []
        for k in range(24):
            if self.model.signal['taken[%d]' % k] == 0:
                continue
            start = self.literal('taken[%d]' % k, inverted_ns=0.25)
            bits = self.loop_branch(k)
            if start[1]:
                lows_of_starts.append(self.check(self.gate([start] + bits, True)[0], False, 'term[%d]' % k))
            else:
                branch, positive = self.gate(bits, True)
                highs.append(self.check(self.gate([start, (branch, not positive)], False)[0], True, 'term[%d]' % k))

        # OR of the terms: NAND4 over the complemented terms, NOR3 over the others, then NOR3 over the
        # first level's positive outputs, and a NAND of what is left
        def groups(items, width):
            items = sorted(items, key=lambda item: self.patch.net_arrival(item if isinstance(item, str) else item[0]))
            count = -(-len(items) // width)
            return [items[len(items) * i // count:len(items) * (i + 1) // count] for i in range(count)]

        def nor(literals):
            net, positive = self.gate([(n, not p) for n, p in literals], False, drive=2)
            return net, not positive

        ors = [self.gate([(t, True) for t in group], True, drive=2) for group in groups(lows_of_starts, 4)]
        ors += [nor([(t, True) for t in group]) for group in groups(highs, 3)]
        last = [literal for literal in ors if not literal[1]]
        last += [nor(group) for group in groups([literal for literal in ors if literal[1]], 3)]
        if len(last) > 4:
            raise SystemExit('loop_end: %d groups for the OR' % len(last))
        loop_end = self.gate([(n, not p) for n, p in last], True, drive=2)
        self.check(loop_end[0], loop_end[1], 'loop_branch_taken')

        # Error packet and credits, in a NAND with the loop-end bit, which drives the rule to the issue
        error_one, _ = self.gate([self.literal('reach_one'), self.literal('window_error[1]')], True)
        error_two, _ = self.gate([self.literal('reach_two'), self.literal('window_error[2]')], False)
        short = self.credit_short()
        net, positive = self.literal('window_error[0]')
        early, _ = self.gate([short, (net, not positive), (error_two, False)], False)
        allow, _ = self.gate([loop_end, (error_one, True), (early, True)], True, drive=4)
        wanted = (self.model.signal['credit_short'] & self.model.signal['loop_end']) ^ mask
        if self.value(allow) != wanted:
            raise SystemExit('loop_end: the rule computes another function')

        required, net, positive, joins = self.cut(allow)
        self.line('rule enters at %s (%s), arrival %.2f ns, %d gates, required %.2f ns at their inputs'
                  % (net, 'AND' if positive else 'OR of the complement', self.patch.net_arrival(net), len(joins), required))
        for cell, load_net, load_positive, at_driver in joins:
            self.line('join at %s %s' % ('the driver' if at_driver else 'a load', self.join(cell, load_positive, at_driver, allow)))
        self.line('%d cells for the rule, its estimate %.2f ns against %.2f ns required'
                  % (self.built, self.patch.net_arrival(allow), required))
        return self.built

    # The halfword's loop-branch bits for the term gate, which has three inputs beside the instruction
    # start. Each input is an existing net that ANDs some of the bits, one bit's net, or a new AND of up to
    # four bits. The fewest new gates win, then the earliest.
    BITS = (0, 9, 10, 11, 12, 13, 14, 15)

    def loop_branch(self, k):
        mask = self.patch.mask
        partials = []
        for size in range(2, len(self.BITS) + 1):
            for subset in itertools.combinations(self.BITS, size):
                value = shaped = mask
                for bit in subset:
                    value &= self.model.signal['halfword[%d][%d]' % (k, bit)]
                    shaped &= self.shaped_model.signal['halfword[%d][%d]' % (k, bit)]
                for positive, wanted in ((True, value), (False, value ^ mask)):
                    for net in self.patch.by_value.get(wanted, ()):
                        if self.shaped_old.get(net) != (shaped if positive else shaped ^ mask):
                            continue
                        if self.patch.usable(net, ()) and self.patch.old.driver.get(net, ('',))[0]:
                            cost = self.patch.net_arrival(net) + self.NS_PER_UM * self.distance(net)
                            partials.append((cost, set(subset), net, positive))
        partials = sorted(item for item in partials if item[3])[:12]
        literal = {bit: self.literal('halfword[%d][%d]' % (k, bit)) for bit in self.BITS}
        best = None
        for count in range(0, 4):
            for chosen in itertools.combinations(partials, count):
                covered = set().union(*[item[1] for item in chosen]) if chosen else set()
                rest = [bit for bit in self.BITS if bit not in covered]
                direct = [bit for bit in rest if literal[bit][1]]
                slots = 3 - count
                for gates in range(0, slots + 1):
                    singles = min(slots - gates, len(direct))
                    if len(rest) - singles <= 4 * gates and (gates or singles == len(rest)):
                        break
                else:
                    continue
                latest = max([item[0] for item in chosen] or [0.0])
                key = (gates, latest)
                if best is None or key < best[0]:
                    best = (key, chosen, rest, direct[:singles], gates)
        _, chosen, rest, singles, gates = best
        inputs = [(item[2], True) for item in chosen] + [literal[bit] for bit in singles]
        grouped = [literal[bit] for bit in rest if bit not in singles]
        for index in range(gates):
            inputs.append(self.gate(grouped[index::gates], False))
        return inputs

    # The comparison from the credit and valid registers, taken from the revision's own netlist.
    def credit_short(self):
        wanted = self.model.signal['credit_short']
        for positive, value in ((True, wanted), (False, wanted ^ self.patch.mask)):
            for new_net, new_value in self.patch.new_value.items():
                if new_value != value:
                    continue
                plan = self.patch.plan(new_net, set(), {})
                if plan is not None:
                    net = self.patch.commit(plan, {})
                    self.patch.old_value[net] = new_value
                    self.built += self.patch.cost(plan)
                    return net, positive
        raise SystemExit('loop_end: the revision has no net for the credit comparison')
