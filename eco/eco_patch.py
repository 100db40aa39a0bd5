#!/usr/bin/env python3
import argparse
import heapq
import random
import re
from collections import defaultdict

# LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'clock_gate': False, 'capacitance': {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and pin is None:
                    pin = {'name': match.group(1)}
                    pin_depth = depth
                elif re.match(r'\s*(ff|latch|ff_bank|statetable)\s*\(', line):
                    cell['sequential'] = True
                elif 'clock_gating_integrated_cell' in line:
                    cell['clock_gate'] = True
                elif pin is not None:
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                    if match and depth == pin_depth + 1:
                        pin['direction'] = match.group(1)
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and depth == pin_depth + 1:
                        pin['function'] = match.group(1)
                    match = re.match(r'\s*capacitance\s*:\s*([\d.eE+-]+)', line)
                    if match and depth == pin_depth + 1:
                        pin['capacitance'] = float(match.group(1))
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                if pin.get('direction') == 'input':
                    cell['inputs'].append(pin['name'])
                    cell['capacitance'][pin['name']] = pin.get('capacitance', 0.0)
                elif pin.get('direction') == 'output':
                    cell['outputs'][pin['name']] = pin.get('function')
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    expression = text.replace('!', '~').replace('+', '|').replace('*', '&')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: "v['%s']" % m.group(1) if m.group(1) in inputs else m.group(1), expression)
    expression = re.sub(r"\)\s+(?=[v(~])", ") & ", expression)
    expression = re.sub(r"(\])\s+(?=[v(~])", r"\1 & ", expression)
    return eval('lambda v: ' + expression)


# NETLIST
TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){}.,;:\[\]]')


def canonical(token):
    token = token.strip()
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}            # name -> (master, {pin: [nets]})
        self.inputs = []
        self.outputs = []
        self.liberty = liberty
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = canonical(tokens[0])
            if head in ('input', 'output', 'wire', 'inout'):
                self.declare(head, tokens[1:])
            elif head == 'assign':
                raise SystemExit('eco_patch: assign statements are not handled: %s' % statement.strip()[:80])
            else:
                self.instance(tokens)

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == '[':
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[5:]
        for token in tokens:
            if token == ',':
                continue
            name = canonical(token)
            bits = [name] if width is None else ['%s[%d]' % (name, i) for i in range(width[0], width[1] - (1 if width[0] >= width[1] else -1), -1 if width[0] >= width[1] else 1)]
            if kind == 'input':
                self.inputs += bits
            elif kind == 'output':
                self.outputs += bits

    def instance(self, tokens):
        master, name = canonical(tokens[0]), canonical(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == '.':
                pin = tokens[index + 1]
                index += 3
                nets = []
                depth = 1
                while depth:
                    token = tokens[index]
                    if token == '(':
                        depth += 1
                    elif token == ')':
                        depth -= 1
                    elif token not in ('{', '}', ','):
                        nets.append(canonical(token))
                    index += 1
                pins[pin] = list(reversed(nets))   # index 0 is bit 0
            else:
                index += 1
        self.cells[name] = (master, pins)

    # Drivers and loads of each net, as (cell, pin, bit).
    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            info = self.liberty.get(master)
            for pin, nets in pins.items():
                output = info is not None and pin in info['outputs'] if info else self.macro_output(master, pin)
                for bit, net in enumerate(nets):
                    if re.match(r"\d+'", net):
                        continue
                    if output:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        for port in self.inputs:
            self.driver[port] = ('', port, 0)
        for port in self.outputs:
            self.loads[port].append(('', port, 0))

    def macro_output(self, master, pin):
        return pin.startswith('dout')


# Cell positions of a DEF, in its own units, for choosing the nearest of several equal nets.
def read_positions(path):
    positions = {}
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+\S+', line)
            if match:
                pending = match.group(1).replace('\\', '')
            match = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match and pending is not None:
                positions[pending] = (int(match.group(1)), int(match.group(2)))
                pending = None
    return positions


# Setup arrival, slack and driver slew of each net of the base, in ns.
def read_timing(path):
    timing = {}
    slew = {}
    with open(path) as handle:
        for line in handle:
            name, arrival, slack, transition = line.split()
            timing[name] = (float(arrival), min(float(slack), 1e6))
            slew[name] = float(transition)
    return timing, slew


REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+$')


def register_name(name):
    return REGISTER_SUFFIX.sub('', name)


def constant(net):
    match = re.match(r"\d+'[bh]([01])", net)
    return None if match is None else int(match.group(1))


# SIMULATION
class Simulator:
    def __init__(self, netlist, liberty, width, seed_values):
        self.n = netlist
        self.lib = liberty
        self.mask = (1 << width) - 1
        self.values = seed_values
        self.functions = {}

    def source_key(self, cell, pin, bit):
        if cell == '':
            return ('port', pin)
        master, _ = self.n.cells[cell]
        info = self.lib.get(master)
        if info is None:
            return ('macro', cell, pin, bit)
        if info['clock_gate']:
            return ('gclk', cell)
        return ('reg', register_name(cell))

    def random(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.mask.bit_length())
        return self.values[key]

    def levelize(self):
        n, lib = self.n, self.lib
        pending = {}
        fanout = defaultdict(list)
        ready = []
        for net, (cell, pin, bit) in n.driver.items():
            if cell == '' or self.is_source(cell):
                ready.append(net)
        for name, (master, pins) in n.cells.items():
            if self.is_source(name) or not lib[master]['outputs']:
                continue
            count = 0
            for p in lib[master]['inputs']:
                if p not in pins:
                    raise SystemExit('eco_patch: %s/%s is not connected' % (name, p))
                net = pins[p][0]
                if constant(net) is None:
                    fanout[net].append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                ready.extend(self.outputs_of(name))
        order = [name for name, count in pending.items() if count == 0]
        queue = list(ready)
        while queue:
            net = queue.pop()
            for name in fanout.get(net, ()):
                pending[name] -= 1
                if pending[name] == 0:
                    order.append(name)
                    queue.extend(self.outputs_of(name))
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit('eco_patch: %d gates never evaluated (a loop or an undriven input), such as %s'
                             % (len(stuck), stuck[:5]))
        self.order = order
        self.position = {name: index for index, name in enumerate(order)}
        self.fanout = fanout

    def is_source(self, cell):
        info = self.lib.get(self.n.cells[cell][0])
        return info is None or info['sequential'] or info['clock_gate']

    def outputs_of(self, name):
        master, pins = self.n.cells[name]
        return [pins[p][0] for p in self.lib[master]['outputs'] if p in pins and pins[p]]

    def run(self):
        n, mask = self.n, self.mask
        self.levelize()
        value = {}
        for net, (cell, pin, bit) in n.driver.items():
            if cell == '':
                value[net] = self.random(('port', pin))
            elif self.lib.get(n.cells[cell][0]) is None:
                value[net] = self.random(('macro', cell, pin, bit))
            elif self.lib[n.cells[cell][0]]['clock_gate']:
                value[net] = self.random(('gclk', cell))
            elif self.lib[n.cells[cell][0]]['sequential']:
                base = self.random(('reg', register_name(cell)))
                value[net] = base if pin == 'Q' else base ^ mask
        for name in self.order:
            self.evaluate(name, value)
        self.value = value
        return value

    # Values of the nets after net, with net held at forced; returns the changed values only.
    def forward(self, net, forced):
        changed = {net: forced}
        value = self.value
        cells = set(self.fanout.get(net, ()))
        heap = [(self.position[c], c) for c in cells]
        heapq.heapify(heap)
        seen = set(cells)
        view = ChainedValues(changed, value)
        while heap:
            _, name = heapq.heappop(heap)
            self.evaluate(name, view)
            for out in self.outputs_of(name):
                if changed.get(out) == value.get(out):
                    del changed[out]
                    continue
                for load in self.fanout.get(out, ()):
                    if load not in seen:
                        seen.add(load)
                        heapq.heappush(heap, (self.position[load], load))
        return changed

    def evaluate(self, name, value):
        master, pins = self.n.cells[name]
        info = self.lib[master]
        inputs = {}
        for p in info['inputs']:
            net = pins[p][0]
            level = constant(net)
            inputs[p] = value[net] if level is None else (self.mask if level else 0)
        for p, text in info['outputs'].items():
            if p in pins and pins[p]:
                key = (master, p)
                if key not in self.functions:
                    self.functions[key] = compile_function(text, info['inputs'])
                value[pins[p][0]] = self.functions[key](inputs) & self.mask


class ChainedValues(dict):
    def __init__(self, first, second):
        super().__init__()
        self.first, self.second = first, second

    def __getitem__(self, key):
        if key in self.first:
            return self.first[key]
        return self.second[key]

    def __setitem__(self, key, item):
        self.first[key] = item


# ENDPOINTS
def endpoints(netlist, liberty):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        info = liberty.get(master)
        if info is None:
            for pin, nets in pins.items():
                if not pin.startswith('dout'):
                    for bit, net in enumerate(nets):
                        points[('macro', name, pin, bit)] = net
        elif info['clock_gate']:
            for pin in ('GATE', 'SCE', 'CLK'):
                if pin in pins:
                    points[('cg', name, pin)] = pins[pin][0]
        elif info['sequential']:
            reg = register_name(name)
            for pin, role in (('D', 'D'), ('RESET_B', 'R'), ('SET_B', 'S'), ('CLK', 'C'), ('CLK_N', 'C')):
                if pin in pins:
                    points[('reg', reg, role)] = pins[pin][0]
    for port in netlist.outputs:
        if not port.startswith('scan_out'):
            points[('port', port)] = port
    return points


# PATCH
class Patch:
    def __init__(self, old, new, liberty, width, prefix):
        self.old, self.new, self.lib = old, new, liberty
        self.mask = (1 << width) - 1
        self.prefix = prefix
        self.values = {}
        self.edits = []
        self.added = []
        self.removed = []
        self.swapped = []
        self.serial = 0
        self.new_sim = Simulator(new, liberty, width, self.values)
        self.new_value = self.new_sim.run()
        self.new_points = endpoints(new, liberty)

    def name(self, kind):
        self.serial += 1
        return '%s_%s_%d' % (self.prefix, kind, self.serial)

    def simulate_old(self):
        self.old.connect()
        self.old_sim = Simulator(self.old, self.lib, self.mask.bit_length(), self.values)
        self.old_value = self.old_sim.run()
        self.old_points = endpoints(self.old, self.lib)
        self.by_value = defaultdict(list)
        for net, value in self.old_value.items():
            self.by_value[value].append(net)

    def changed(self):
        result = []
        for key, new_net in self.new_points.items():
            old_net = self.old_points.get(key)
            if key[0] == 'reg' and key[2] == 'C':
                continue
            if old_net is None:
                continue
            if self.value_of(self.old_value, old_net) != self.value_of(self.new_value, new_net):
                result.append(key)
        return result

    def value_of(self, table, net):
        level = constant(net)
        if level is not None:
            return self.mask if level else 0
        return table.get(net)

    # EDITS ON THE OLD NETLIST
    def add_cell(self, master, pins, name=None, at=None):
        name = name or self.name('cell')
        self.old.cells[name] = (master, {pin: [net] for pin, net in pins.items()})
        if at is not None:
            self.positions[name] = at
        elif self.near is not None:
            self.positions[name] = self.near
        self.added.append(name)
        place = ['at=%d,%d' % at] if at is not None else []
        self.edits.append(['cell', name, master] + ['%s=%s' % (pin, net) for pin, net in sorted(pins.items())] + place)
        return name

    # A base cell takes another master under its own name and in its own place.
    def swap_cell(self, name, master, pins):
        self.old.cells[name] = (master, {pin: [net] for pin, net in pins.items()})
        self.swapped.append(name)
        self.edits.append(['swap', name, master] + ['%s=%s' % (pin, net) for pin, net in sorted(pins.items())])
        return name

    # The master of a cell added or swapped by the patch, changed for its load.
    def resize(self, name, master):
        pins = self.old.cells[name][1]
        self.old.cells[name] = (master, pins)
        for edit in self.edits:
            if edit[0] in ('cell', 'swap') and edit[1] == name:
                edit[2] = master

    def move_loads(self, source, target, keep=()):
        for cell, pin, bit in list(self.old.loads.get(source, ())):
            if cell == '' or cell in keep:
                continue
            self.old.cells[cell][1][pin][bit] = target
        self.edits.append(['move', source, target] + sorted(keep))

    # REGISTERS
    def registers(self, netlist):
        result = {}
        for name, (master, pins) in netlist.cells.items():
            info = self.lib.get(master)
            if info is not None and info['sequential'] and not info['clock_gate']:
                result[register_name(name)] = name
        return result

    def family(self, master):
        return re.sub(r'_\d+$', '', master.replace('sky130_fd_sc_hd__s', 'sky130_fd_sc_hd__'))

    def scan_twin(self, master):
        twin = master.replace('sky130_fd_sc_hd__', 'sky130_fd_sc_hd__s')
        return twin if twin in self.lib else master

    def mend_registers(self):
        old_registers = self.registers(self.old)
        new_registers = self.registers(self.new)
        for register, new_name in sorted(new_registers.items()):
            new_master, new_pins = self.new.cells[new_name]
            if register in old_registers:
                old_name = old_registers[register]
                old_master, old_pins = self.old.cells[old_name]
                if self.family(old_master) == self.family(new_master):
                    continue
                # The reset value changed: the flop is replaced, on the same nets.
                master = self.scan_twin(re.sub(r'_\d+$', '_1', new_master))
                pins = {pin: nets[0] for pin, nets in old_pins.items()}
                reset = pins.pop('RESET_B', None) or pins.pop('SET_B', None)
                for pin in ('RESET_B', 'SET_B'):
                    if pin in new_pins:
                        pins[pin] = reset
                del self.old.cells[old_name]
                self.old.cells[new_name] = (master, {pin: [net] for pin, net in pins.items()})
                self.edits.append(['replace', old_name, new_name, master])
                self.replaced.append((old_name, new_name))
            else:
                master = self.scan_twin(re.sub(r'_\d+$', '_1', new_master))
                q_net = self.name('q')
                d_net = self.name('d')
                sibling = self.sibling(register, old_registers)
                self.sibling_of[register] = sibling
                clock = self.old.cells[sibling][1]['CLK'][0]
                pins = {'CLK': clock, 'D': d_net, 'Q': q_net}
                for pin in ('RESET_B', 'SET_B'):
                    if pin in new_pins:
                        pins[pin] = self.old.cells[sibling][1].get('RESET_B', self.old.cells[sibling][1].get('SET_B'))[0]
                self.old.cells[new_name] = (master, {pin: [net] for pin, net in pins.items()})
                self.edits.append(['register', new_name, master, 'D=' + d_net, 'Q=' + q_net, 'near=' + sibling]
                                  + ['%s=%s' % (p, pins[p]) for p in ('RESET_B', 'SET_B') if p in pins])
                self.new_registers.append(new_name)
        for register, old_name in sorted(old_registers.items()):
            if register in new_registers:
                continue
            q_nets = [nets[0] for pin, nets in self.old.cells[old_name][1].items() if pin in ('Q', 'Q_N')]
            if register not in new_registers and any(self.old.loads.get(net) for net in q_nets):
                raise SystemExit('eco_patch: register %s is gone from the new netlist; removal is not handled' % register)

    # The old register that shares the longest name prefix, for the clock and reset of a new one.
    def sibling(self, register, old_registers):
        best, length = None, -1
        for other, name in old_registers.items():
            if name not in self.old.cells or 'CLK' not in self.old.cells[name][1]:
                continue
            if not ('RESET_B' in self.old.cells[name][1] or 'SET_B' in self.old.cells[name][1]):
                continue
            common = len(next(iter([register[:i] for i in range(min(len(register), len(other)), -1, -1)
                                    if other.startswith(register[:i])])))
            if common > length:
                best, length = name, common
        return best

    # CONES
    def usable(self, net, forbidden):
        if net in forbidden or constant(net) is not None:
            return False
        driver = self.old.driver.get(net)
        if driver is None:
            return False
        cell = driver[0]
        if cell and not self.lib.get(self.old.cells[cell][0], {'inputs': [1]})['inputs']:
            return False                      # tie cells, the spares' among them
        return True

    def where(self, net):
        driver = self.old.driver.get(net)
        if driver is None or not driver[0]:
            return None
        return self.positions.get(driver[0])

    def distance(self, net):
        here = self.where(net)
        if here is None or self.near is None:
            return 0
        return abs(here[0] - self.near[0]) + abs(here[1] - self.near[1])

    def find_old(self, target, forbidden):
        best = None
        for net in self.by_value.get(target, ()):
            if not self.usable(net, forbidden):
                continue
            key = (self.old.driver[net][0] == '', self.distance(net), self.net_arrival(net),
                   len(self.old.loads.get(net, ())))
            if best is None or key < best[0]:
                best = (key, net)
        return None if best is None else best[1]

    # A plan is ('net', old), ('inv', old) or ('gate', master, output, {pin: plan}), built from the new
    # netlist's cone of new_net down to nets that the old netlist already has.
    def plan(self, new_net, forbidden, memo):
        if new_net in memo:
            return memo[new_net]
        target = self.value_of(self.new_value, new_net)
        net = self.find_old(target, forbidden)
        if net is not None:
            memo[new_net] = ('net', net)
            return memo[new_net]
        inverted = self.find_old(target ^ self.mask, forbidden)
        driver = self.new.driver.get(new_net)
        result = None
        if driver is not None and driver[0] and not self.new_sim.is_source(driver[0]):
            master, pins = self.new.cells[driver[0]]
            inputs = {}
            for pin in self.lib[master]['inputs']:
                inputs[pin] = self.plan(pins[pin][0], forbidden, memo)
                if inputs[pin] is None:
                    inputs = None
                    break
            if inputs is not None:
                result = ('gate', master, driver[1], inputs, new_net)
        if inverted is not None and (result is None or self.cost(result) > 1):
            result = ('inv', inverted)
        memo[new_net] = result
        return result

    # Arrival of a plan's output, from the base's arrivals and a fixed delay for each new gate.
    GATE_NS = 0.35
    INVERTER_NS = 0.15

    def arrival(self, plan):
        key = id(plan)
        if key not in self.arrival_cache:
            if plan[0] == 'net':
                value = self.net_arrival(plan[1])
            elif plan[0] == 'inv':
                value = self.net_arrival(plan[1]) + self.INVERTER_NS
            else:
                value = max(self.arrival(p) for p in plan[3].values()) + self.GATE_NS
            self.arrival_cache[key] = (plan, value)
        return self.arrival_cache[key][1]

    def net_arrival(self, net):
        if net in self.timing:
            return self.timing[net][0]
        if net in self.estimated:
            return self.estimated[net]
        return self.register_arrival

    def required(self, net):
        if net in self.timing:
            return self.timing[net][0] + self.timing[net][1]
        return 1e6

    def cost(self, plan, seen=None):
        seen = set() if seen is None else seen
        if plan[0] == 'net':
            return 0
        if plan[0] == 'inv':
            return 0 if ('inv', plan[1]) in seen or seen.add(('inv', plan[1])) else 1
        key = plan[4]
        if key in seen:
            return 0
        seen.add(key)
        return 1 + sum(self.cost(p, seen) for p in plan[3].values())

    def commit(self, plan, built):
        out = self.commit_plan(plan, built)
        self.estimated.setdefault(out, self.arrival(plan))
        return out

    def commit_plan(self, plan, built):
        if plan[0] == 'net':
            return plan[1]
        if plan[0] == 'inv':
            key = ('inv', plan[1])
            if key not in built:
                out = self.name('n')
                self.add_cell('sky130_fd_sc_hd__inv_1', {'A': plan[1], 'Y': out})
                built[key] = out
            return built[key]
        key = plan[4]
        if key not in built:
            pins = {pin: self.commit(p, built) for pin, p in plan[3].items()}
            out = self.name('n')
            pins[plan[2]] = out
            for other in self.lib[plan[1]]['outputs']:
                if other != plan[2]:
                    pins[other] = self.name('open')
            self.add_cell(plan[1], pins)
            built[key] = out
        return built[key]

    # FANOUT CONES
    def tfo(self, net):
        seen_nets = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for cell in self.old_sim.fanout.get(current, ()):
                for out in self.old_sim.outputs_of(cell):
                    if out not in seen_nets:
                        seen_nets.add(out)
                        stack.append(out)
        return seen_nets

    # REPAIR AT ONE NET
    # Returns the on and off sets that the net's loads need so that every endpoint after it matches, or
    # None where no single value per pattern serves.
    def care(self, net, points):
        match = []
        for forced in (0, self.mask):
            changed = self.old_sim.forward(net, forced)
            agree = self.mask
            for key, old_net in points:
                value = changed.get(old_net, self.old_value.get(old_net))
                agree &= ~(value ^ self.value_of(self.new_value, self.new_points[key])) & self.mask
            match.append(agree)
        if (match[0] | match[1]) != self.mask:
            return None
        return (~match[0] & self.mask, ~match[1] & self.mask)

    # Two-input gates for new logic, each with both orders of its inputs.
    GATES = ['and2_1', 'nand2_1', 'or2_1', 'nor2_1', 'and2b_1', 'or2b_1', 'nand2b_1', 'nor2b_1', 'xor2_1', 'xnor2_1']

    def gates(self):
        if not hasattr(self, 'gate_list'):
            self.gate_list = []
            for short in self.GATES:
                master = 'sky130_fd_sc_hd__' + short
                info = self.lib[master]
                first, second = info['inputs']
                out, text = next(iter(info['outputs'].items()))
                function = compile_function(text, info['inputs'])
                for a_pin, b_pin in ((first, second), (second, first)):
                    self.gate_list.append((master, a_pin, b_pin, out,
                                           lambda a, b, f=function, p=a_pin, q=b_pin: f({p: a, q: b}) & self.mask))
        return self.gate_list

    @staticmethod
    def fits(value, on, off):
        return (value & off) == 0 and (on & ~value) == 0

    # Ways to make a value that is 1 on on and 0 on off: an existing net, the new netlist's cone, or one
    # gate of a new register's output and an existing net.
    def solve(self, on, off, forbidden, memo):
        found = []
        for value, nets in self.by_value.items():
            for inverted, v in ((False, value), (True, value ^ self.mask)):
                if self.fits(v, on, off):
                    usable = [n for n in nets if self.usable(n, forbidden)]
                    if usable:
                        found.append(('inv', usable[0]) if inverted else ('net', usable[0]))
        if any(plan[0] == 'net' for plan in found):
            return [plan for plan in found if plan[0] == 'net'][:1]
        for new_net, value in self.new_value.items():
            if self.fits(value, on, off):
                plan = self.plan(new_net, forbidden, memo)
                if plan is not None:
                    found.append(plan)
        for a in self.pool:
            value_a = self.old_value.get(a)
            if value_a is None:
                continue
            for master, a_pin, b_pin, out, function in self.gates():
                g0, g1 = function(value_a, 0), function(value_a, self.mask)
                must_one = (on & ~g0) | (off & g0)
                must_zero = (on & ~g1) | (off & g1)
                if must_one & must_zero & self.mask:
                    continue
                for value, nets in self.by_value.items():
                    if self.fits(value, must_one, must_zero):
                        usable = [n for n in nets if self.usable(n, forbidden) and n != a]
                        if usable:
                            found.append(('gate', master, out, {a_pin: ('net', a), b_pin: ('net', usable[0])},
                                          (master, a_pin, a, usable[0])))
                            break
        return found

    def options(self, net, on, off, forbidden):
        memo = {}
        self.arrival_cache = {}
        found = [(self.cost(plan), plan) for plan in self.solve(on, off, forbidden, memo)]
        value_x = self.old_value[net]
        for master, x_pin, z_pin, out, function in self.gates():
            g0, g1 = function(value_x, 0), function(value_x, self.mask)
            must_one = (on & ~g0) | (off & g0)
            must_zero = (on & ~g1) | (off & g1)
            if must_one & must_zero & self.mask:
                continue
            for plan in self.solve(must_one, must_zero, forbidden, memo):
                whole = ('gate', master, out, {x_pin: ('net', net), z_pin: plan}, (master, x_pin, net, repr(plan)))
                found.append((self.cost(whole), whole))
        # Options that keep the net within its base slack come first, then the fewest cells. Where none
        # does, the fewest cells win, because a late input is mended by repair and not by a larger cone.
        limit = self.required(net) - self.margin
        ranked = sorted(found, key=lambda item: (self.arrival(item[1]) > limit, item[0]))
        return ranked[0] if ranked else None

    def apply(self, net, option):
        cost, plan = option
        target = self.commit(plan, {})
        # The loads of the net move to the new value, except the new gates that read the net itself.
        keep = [c for c in self.added if any(net in nets for nets in self.old.cells[c][1].values())]
        self.move_loads(net, target, keep)
        return cost

    def rectify(self, limit):
        rounds = 0
        while True:
            self.simulate_old()
            changed = self.changed()
            if not changed:
                return rounds
            rounds += 1
            if rounds > 20:
                raise SystemExit('eco_patch: %d endpoints still differ after 20 repairs, such as %s' % (len(changed), changed[:5]))
            print('eco_patch: round %d, %d endpoints differ, such as %s' % (rounds, len(changed), changed[:3]))
            index = {key: i for i, key in enumerate(changed)}
            reach = defaultdict(int)
            for key in changed:
                reach[self.old_points[key]] |= 1 << index[key]
            for cell in reversed(self.old_sim.order):
                bits = 0
                for out in self.old_sim.outputs_of(cell):
                    bits |= reach.get(out, 0)
                if bits:
                    master, pins = self.old.cells[cell]
                    for pin in self.lib[master]['inputs']:
                        reach[pins[pin][0]] |= bits
            # The inputs of new registers come last, when the nets that their cones read are mended.
            candidates = []
            if all(self.old_points[key] not in self.old.driver for key in changed):
                candidates = [net for net in reach if net not in self.old.driver]
            if not candidates:
                ranked = sorted((net for net in reach if self.usable(net, ()) and net in self.old.driver and self.old.driver[net][0] != ''
                                 and not self.old_sim.is_source(self.old.driver[net][0])),
                                key=lambda net: (-bin(reach[net]).count('1'), len(self.tfo(net))))
                candidates = ranked[:limit]
            best = None
            for net in candidates:
                coverage = bin(reach[net]).count('1')
                if best is not None and coverage < best[0]:
                    break
                if net not in self.old.driver:
                    new_register = [k for k, n in self.old_points.items() if n == net][0]
                    self.near = self.positions.get(self.sibling_of.get(new_register[1]))
                    plan = self.plan(self.new_points[new_register], set(), {})
                    if plan is None:
                        raise SystemExit('eco_patch: no cone for %s' % (new_register,))
                    best = (coverage, net, (self.cost(plan), plan), (0.0, self.cost(plan)))
                    break
                self.near = self.where(net)
                forbidden = self.tfo(net)
                points = [(key, old_net) for key, old_net in self.old_points.items()
                          if old_net in forbidden and key in self.new_points]
                sets = self.care(net, points)
                if sets is None:
                    continue
                option = self.options(net, sets[0], sets[1], forbidden - {net})
                if option is None:
                    continue
                late = max(0.0, self.arrival(option[1]) - self.required(net) + self.margin)
                if best is None or (late > 0, option[0]) < (best[3][0] > 0, best[3][1]):
                    best = (coverage, net, option, (late, option[0]))
            if best is None:
                raise SystemExit('eco_patch: no single net mends %s' % (changed[:5],))
            coverage, net, option, score = best
            print('eco_patch: net %s mends %d endpoints with %d new cells, %.3f ns late by the estimate'
                  % (net, coverage, option[0], score[0]))
            self.near = self.where(net) if net in self.old.driver else \
                self.positions.get(self.sibling_of.get([k for k, n in self.old_points.items() if n == net][0][1]))
            if net not in self.old.driver:
                other = self.commit(option[1], {})
                for cell, (master, pins) in self.old.cells.items():
                    for pin, nets in pins.items():
                        if nets == [net]:
                            pins[pin] = [other]
                self.edits.append(['join', net, other])
            else:
                self.apply(net, option)

    # SWEEP
    # Gates whose outputs no longer reach anything are removed, with the diodes on their nets.
    def sweep(self, protected):
        self.old.connect()
        removed = []
        stack = [cell for cell, (master, pins) in self.old.cells.items() if self.dead(cell, protected)]
        while stack:
            cell = stack.pop()
            if cell not in self.old.cells or not self.dead(cell, protected):
                continue
            master, pins = self.old.cells.pop(cell)
            removed.append(cell)
            for out in [pins[p][0] for p in self.lib[master]['outputs'] if p in pins]:
                for load, pin, bit in self.old.loads.get(out, ()):
                    if load and load in self.old.cells and self.is_diode(load):
                        self.old.cells.pop(load)
                        removed.append(load)
            for pin in self.lib[master]['inputs']:
                net = pins[pin][0]
                self.old.loads[net] = [l for l in self.old.loads.get(net, ()) if l[0] != cell]
                driver = self.old.driver.get(net)
                if driver and driver[0]:
                    stack.append(driver[0])
        for cell in removed:
            self.edits.append(['remove', cell])
        self.removed = removed
        return removed

    def is_diode(self, cell):
        info = self.lib.get(self.old.cells[cell][0])
        return info is not None and not info['outputs'] and info['inputs']

    def dead(self, cell, protected):
        master, pins = self.old.cells[cell]
        info = self.lib.get(master)
        if info is None or info['sequential'] or info['clock_gate'] or not info['outputs'] or not info['inputs']:
            return False
        if cell in protected:
            return False
        for pin in info['outputs']:
            if pin in pins:
                loads = [l for l in self.old.loads.get(pins[pin][0], ()) if not (l[0] and self.is_diode(l[0]))]
                if loads:
                    return False
        return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed netlist of the base')
    parser.add_argument('--new', required=True, help='synthesized netlist of the revision')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--positions', required=True, help='DEF of the base, for the places of its cells')
    parser.add_argument('--timing', required=True, help='arrival and slack of each net of the base')
    parser.add_argument('--margin', type=float, default=0.2, help='ns kept from each net\'s base slack')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--candidates', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--loop-end', help='report of the loop-end rule built ahead of the repairs')
    parser.add_argument('--loop-end-form', default='cone', choices=['cone', 'split', 'frontier', 'root'],
                        help='form of the loop-end rule')
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    liberty = read_liberty(arguments.liberty)
    old = Netlist(arguments.base, liberty)
    new = Netlist(arguments.new, liberty)
    old.connect()
    new.connect()
    patch = Patch(old, new, liberty, arguments.patterns, arguments.prefix)
    patch.replaced = []
    patch.new_registers = []
    patch.sibling_of = {}
    patch.near = None
    patch.positions = read_positions(arguments.positions)
    patch.timing, patch.slew = read_timing(arguments.timing)
    patch.estimated = {}
    patch.arrival_cache = {}
    patch.margin = arguments.margin
    arrivals = sorted(patch.timing[net][0] for net in patch.timing if net in old.driver and old.driver[net][0]
                      and liberty.get(old.cells[old.driver[net][0]][0], {}).get('sequential'))
    patch.register_arrival = arrivals[len(arrivals) // 2] if arrivals else 0.0

    # Untouched gates that already had no load (the spare cells) are left alone by the sweep.
    idle = {cell for cell in old.cells if cell in old.cells and patch_dead(patch, cell)}
    patch.mend_registers()
    patch.pool = [nets[0] for name in patch.new_registers for pin, nets in old.cells[name][1].items() if pin == 'Q']
    rule = None
    if arguments.loop_end:
        from loop_end import LoopEndRule
        report = open(arguments.loop_end, 'w')
        rule = LoopEndRule(patch, report)
        rule.survey()
        rule.build(arguments.loop_end_form)
    rounds = patch.rectify(arguments.candidates)
    removed = patch.sweep(idle)

    patch.simulate_old()
    left = patch.changed()
    missing = [key for key in patch.new_points if key not in patch.old_points]
    if left or missing:
        raise SystemExit('eco_patch: after the patch %d endpoints differ and %d are missing, such as %s'
                         % (len(left), len(missing), (left + missing)[:5]))
    if rule is not None:
        rule.verify()
        report.close()

    with open(arguments.edits, 'w') as out:
        for edit in patch.edits:
            out.write(' '.join(edit) + '\n')
    cells = [c for c in patch.added if c in old.cells]
    print('eco_patch: %d repairs, %d registers added, %d replaced, %d gates added, %d gates swapped, %d cells removed'
          % (rounds, len(patch.new_registers), len(patch.replaced), len(cells), len(patch.swapped), len(removed)))
    print('eco_patch: every endpoint of the new netlist matches on %d random patterns' % arguments.patterns)


def patch_dead(patch, cell):
    return patch.dead(cell, ())


if __name__ == '__main__':
    main()
