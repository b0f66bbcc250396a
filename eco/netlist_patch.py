# usage: PATCH_LIBS=... DONT_USE=... python3 eco/netlist_patch.py LIBERTY_DIR BASE_NETLIST ECO_NETLIST MAP PATCH_SOURCE PATCH_TCL
#
# The two synthesis runs build the same logic from different gates, so nets
# are matched by their values in a random simulation, registers, clock gates,
# macros and ports by name. Structural matching found almost nothing alike.
# A third of the patterns draw register bits of equal index from shared words
# and a third take most bits from one word, so that comparisons between
# registers come out equal often enough to be seen.
import glob
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'L', 'H', 'rd_out'}
TOKEN = re.compile(r"\\(\S+)|(\d+'[bhdo][0-9a-fA-F_xzXZ]+)|(\d+)|([A-Za-z_][A-Za-z0-9_$]*)|(\S)")


def family(cell):
    return re.sub(r'x(p)?\d.*$', '', cell.split('_ASAP7')[0])


def sequential(cell):
    return family(cell) in ('DFFHQN', 'ICG') or cell.startswith('fakeram')


def liberty_functions(folder):
    functions = {}
    paths = glob.glob(folder + '/*_SS_*.lib*')
    if not paths:
        raise SystemExit('no Liberty files in %s' % folder)
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            cell = cell_match.group(1)
            end = text.find('\n  cell', cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin, function_text in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = function_text.replace('!', '~').replace('*', '&').replace('+', '|')
                functions[(family(cell), pin)] = compile(expression, cell, 'eval')
    return functions


def constant_bits(text):
    width, value = text.split("'")
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]
    number = int(value[1:].replace('_', ''), base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        text = re.sub(r'\(\*.*?\*\)', ' ', open(path).read(), flags=re.S)
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, constant, number, word, mark = match.groups()
            if escaped is not None:
                self.tokens.append(('name', escaped))
            elif constant is not None:
                self.tokens.append(('const', constant))
            elif number is not None:
                self.tokens.append(('number', int(number)))
            elif word is not None:
                self.tokens.append(('name', word))
            else:
                self.tokens.append(('mark', mark))
        self.position = 0
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.parse()
        del self.tokens
        self.link()

    def link(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for port in self.outputs:
            self.loads[port].append(('port', port))
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split('[')[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, mark):
        token = self.next()
        if token != ('mark', mark):
            raise SystemExit('netlist parse: expected %s, found %s' % (mark, token))

    def indices(self, bits):
        high, low = bits
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def parse(self):
        while self.next() != ('name', 'module'):
            pass
        while self.next() != ('mark', ';'):
            pass
        while True:
            kind, word = self.next()
            if word == 'endmodule':
                return
            if word in ('input', 'output', 'wire', 'inout'):
                bits = None
                if self.peek() == ('mark', '['):
                    self.next()
                    high = self.next()[1]
                    self.expect(':')
                    low = self.next()[1]
                    self.expect(']')
                    bits = (high, low)
                names = [self.next()[1]]
                while self.next() == ('mark', ','):
                    names.append(self.next()[1])
                for name in names:
                    if bits:
                        self.widths[name] = bits
                    if word in ('input', 'output'):
                        members = [name] if not bits else ['%s[%d]' % (name, i) for i in self.indices(bits)]
                        (self.inputs if word == 'input' else self.outputs).extend(members)
                continue
            if word == 'assign':
                raise SystemExit('netlist parse: assign statements are not handled')
            cell = word
            name = self.next()[1]
            self.expect('(')
            pins = {}
            while True:
                token = self.next()
                if token == ('mark', ')'):
                    break
                if token == ('mark', ','):
                    continue
                pin = self.next()[1]
                self.expect('(')
                nets = [] if self.peek() == ('mark', ')') else self.expression()
                self.expect(')')
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in zip(reversed(range(len(nets))), nets):
                        pins['%s[%d]' % (pin, index)] = net
            self.expect(';')
            self.cells[name] = (cell, pins)

    def expression(self):
        kind, value = self.next()
        if (kind, value) == ('mark', '{'):
            nets = []
            while True:
                nets.extend(self.expression())
                if self.next() == ('mark', '}'):
                    return nets
        if kind == 'const':
            return constant_bits(value)
        if self.peek() == ('mark', '['):
            self.next()
            index = self.next()[1]
            self.expect(']')
            return ['%s[%d]' % (value, index)]
        if value in self.widths:
            return ['%s[%d]' % (value, i) for i in self.indices(self.widths[value])]
        return [value]


class Patterns:
    """Random values of the sources that both netlists share by name."""

    def __init__(self, seed):
        self.seed = seed
        shared = random.Random(seed)
        self.third = WIDTH // 3
        self.shared = [shared.getrandbits(WIDTH) for _ in range(8)]
        self.common = shared.getrandbits(WIDTH)
        self.values = {}

    def value(self, key, name):
        # each source draws from its own stream, so that values do not
        # depend on the order in which a simulation asks for them
        if key not in self.values:
            draw = random.Random('%d %r' % (self.seed, key))

            def mostly(word, ones):
                keep = MASK
                for _ in range(ones):
                    keep &= draw.getrandbits(WIDTH)
                keep ^= MASK
                return (word & keep) | (draw.getrandbits(WIDTH) & ~keep & MASK)
            index = re.findall(r'\[(\d+)\]', name)
            word = self.shared[int(index[-1]) % len(self.shared)] if index else draw.getrandbits(WIDTH)
            segment = (1 << self.third) - 1
            uniform = draw.getrandbits(WIDTH) & segment
            by_index = mostly(word, 3) & (segment << self.third)
            common = mostly(self.common, 4) & (MASK ^ ((1 << 2 * self.third) - 1))
            self.values[key] = uniform | by_index | common
        return self.values[key]


def simulate(netlist, functions, patterns):
    values = {}
    for net in list(netlist.driver) + list(netlist.loads):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            if source[0] == 'port':
                values[current] = patterns.value(('port', current), current)
                stack.pop()
                continue
            inst, pin = source
            cell, pins = netlist.cells[inst]
            kind = family(cell)
            if kind == 'TIELO':
                values[current] = 0
            elif kind == 'TIEHI':
                values[current] = MASK
            elif sequential(cell):
                values[current] = patterns.value(('register', inst, pin), inst)
            else:
                inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
                pending = [n for n in inputs.values() if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get((kind, pin))
                if function is None:
                    raise SystemExit('no Liberty function for %s/%s' % (cell, pin))
                values[current] = eval(function, {}, {p: values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
    return values


def main():
    liberty_folder, base_path, eco_path, map_path, patch_path, out_path = sys.argv[1:7]
    functions = liberty_functions(liberty_folder)
    base = Netlist(base_path)
    eco = Netlist(eco_path)
    # each line: the new registers, then after a colon the base registers
    # that they stand for, in the same order
    replaced = {}
    groups = []
    for line in open(map_path):
        words = line.split('#')[0].split()
        if not words:
            continue
        if ':' not in words or words.count(':') != 1:
            raise SystemExit('map line without one colon: %s' % line.strip())
        news = words[:words.index(':')]
        sources = words[words.index(':') + 1:]
        if len(news) != len(sources) or not news:
            raise SystemExit('map line with %d new and %d base registers' % (len(news), len(sources)))
        for new, source in zip(news, sources):
            replaced[new] = [source]
        groups.append((news, sources))

    def endpoints(netlist):
        points = {}
        for name, (cell, pins) in netlist.cells.items():
            if sequential(cell):
                for pin, net in pins.items():
                    if pin.split('[')[0] not in OUTPUT_PINS:
                        points[(name, pin)] = net
        for port in netlist.outputs:
            points[('port', port)] = port
        return points

    base_points = endpoints(base)
    eco_points = endpoints(eco)
    base_registers = set(n for n, p in base_points if n != 'port')
    eco_registers = set(n for n, p in eco_points if n != 'port')
    new_registers = sorted(eco_registers - base_registers)
    if base_registers - eco_registers:
        raise SystemExit('registers removed: %s' % ' '.join(sorted(base_registers - eco_registers)))
    if sorted(replaced) != new_registers:
        raise SystemExit('the map names %s, the ECO netlist adds %s' % (sorted(replaced), new_registers))
    for register, sources in replaced.items():
        for source in sources:
            if source not in base_registers:
                raise SystemExit('%s is no register of the base' % source)

    def mismatches(values, other_values, other, points):
        return [point for point, net in points.items()
                if point[0] not in new_registers and point[1] != 'CLK'
                and values[net] != other_values[other[point]]]

    # the map: the ECO netlist with each new register at its OR is the base
    patterns = Patterns(1)
    base_values = simulate(base, functions, patterns)
    for register, sources in replaced.items():
        either = 0
        for source in sources:
            either |= MASK ^ patterns.value(('register', source, 'QN'), source)
        patterns.values[('register', register, 'QN')] = MASK ^ either
    differ = mismatches(simulate(eco, functions, patterns), base_values, base_points, eco_points)
    print('map: %d register inputs differ from the base with each new register at its OR' % len(differ))
    for point in differ[:20]:
        print('differs %s/%s' % point)
    if differ:
        raise SystemExit('the map does not describe the change')
    patterns = Patterns(1)
    base_values = simulate(base, functions, patterns)
    eco_values = simulate(eco, functions, patterns)

    def buffered(netlist, net):
        source = netlist.driver.get(net)
        return source is not None and source[0] != 'port' and family(netlist.cells[source[0]][0]) == 'BUF'

    def strip(net):
        while buffered(eco, net):
            net = eco.cells[eco.driver[net][0]][1]['A']
        return net

    # a base net for each value, preferring one that no buffer drives
    known = {}
    for net, value in base_values.items():
        if net.startswith("1'b"):
            continue
        if value not in known or (buffered(base, known[value]) and not buffered(base, net)):
            known[value] = net

    # copies of ECO gates down to nets that the base has
    # An input of a copied gate may also take a base net that equals it
    # wherever another input of the gate does not mask it (a map bit ORed
    # with its sample's inverted coverage, read under an AND with that
    # coverage). Such nets are sought among those that the input's own base
    # sources reach, and the masking input itself must then be exact.
    cells = {}
    driven = {}
    counter = [0]

    # the added cells sit on the allocator loop's last stage, so they take SLVT
    def add_cell(cell, connections):
        name = 'eco_cell_%d' % (len(cells) + 1)
        cells[name] = [re.sub(r'_ASAP7_75t_(R|L|SL)$', '_ASAP7_75t_SL', cell), connections]
        return name

    def fresh_net():
        counter[0] += 1
        return ('new', 'eco_net_%d' % counter[0])

    fanout_cache = {}

    def base_fanout(net, depth=6, limit=4000):
        if net in fanout_cache:
            return fanout_cache[net]
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                for inst, pin in base.loads[current]:
                    if inst == 'port' or sequential(base.cells[inst][0]):
                        continue
                    for output_pin, output in base.cells[inst][1].items():
                        if output_pin in OUTPUT_PINS and output not in seen:
                            seen.add(output)
                            following.append(output)
            found.extend(following)
            frontier = following
            if len(found) > limit:
                break
        fanout_cache[net] = found
        return found

    def anchors(net):
        found = set()
        stack = [strip(net)]
        seen = set(stack)
        while stack:
            current = stack.pop()
            value = eco_values[current]
            source = eco.driver.get(current)
            if value in known and not (source and source[0] in new_registers):
                found.add(known[value])
                continue
            if source is None or source[0] == 'port' or sequential(eco.cells[source[0]][0]):
                continue
            for pin, input_net in eco.cells[source[0]][1].items():
                input_net = strip(input_net)
                if pin not in OUTPUT_PINS and input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
        return found

    def near(net, care):
        if bin(care).count('1') < WIDTH // 8:
            return None
        value = eco_values[strip(net)]
        roots = sorted(anchors(net), key=lambda n: len(base.loads[n]))
        if not roots:
            return None
        for candidate in base_fanout(roots[0]):
            if (base_values[candidate] ^ value) & care == 0:
                return ('old', candidate)
        return None

    def masks(cell, pin, inputs, target):
        # (other input, value) pairs at which the gate's output ignores target
        found = []
        others = [p for p in inputs if p != target]
        for other in others:
            for level in (0, 1):
                rest = [p for p in others if p != other]
                ignored = True
                for bits in range(1 << len(rest)):
                    assignment = {p: (bits >> i) & 1 for i, p in enumerate(rest)}
                    assignment[other] = level
                    low = evaluate(cell, pin, dict(assignment, **{target: 0})) & 1
                    high = evaluate(cell, pin, dict(assignment, **{target: 1})) & 1
                    if low != high:
                        ignored = False
                        break
                if ignored:
                    found.append((other, level))
        return found

    def drive(net):
        net = strip(net)
        if net in driven:
            return driven[net]
        value = eco_values[net]
        source = eco.driver.get(net)
        if value in known and not (source and source[0] in new_registers):
            driven[net] = ('old', known[value])
            return driven[net]
        if source is None or source[0] == 'port':
            raise SystemExit('ECO net %s has no source in the base' % net)
        driven[net] = fresh_net()
        inst, pin = source
        if inst in new_registers:
            return driven[net]
        if MASK ^ value in known:
            add_cell('INVx1_ASAP7_75t_R', [['A', ('old', known[MASK ^ value])], ['Y', driven[net]]])
            return driven[net]
        cell, pins = eco.cells[inst]
        inputs = {p: strip(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        chosen = {}
        exact = set()
        for input_pin in sorted(inputs):
            if eco_values[inputs[input_pin]] in known or input_pin in exact:
                continue
            for other, level in masks(cell, pin, inputs, input_pin):
                if other in chosen:
                    continue
                care = eco_values[inputs[other]] if level == 0 else MASK ^ eco_values[inputs[other]]
                found = near(inputs[input_pin], care)
                if found:
                    chosen[input_pin] = found
                    exact.add(other)
                    break
        connections = [[pin, driven[net]]]
        for input_pin in sorted(inputs):
            connections.append([input_pin, chosen.get(input_pin) or drive(inputs[input_pin])])
        add_cell(cell, connections)
        return driven[net]

    def evaluate(cell, pin, inputs):
        return eval(functions[(family(cell), pin)], {}, inputs) & MASK

    # the new registers' inputs: the patch logic, one instance a row
    # The merged map bits that the base loads into fl_map are, with coverage
    # held off, the old pointers. For each bit the base has a net that is that
    # pointer bit ORed with its sample's inverted coverage, or a gate over one
    # or two nets of its cone gives it: the form that the patch logic takes.
    def register(prefix):
        found = [name for name in base_registers if name.startswith(prefix + '$')]
        if len(found) != 1:
            raise SystemExit('no single base register %s' % prefix)
        return found[0]

    def output_of(name):
        return base.cells[name][1]['QN']

    def input_of(name):
        return base.cells[name][1]['D']

    def exact(value, inverse_net=None):
        if value in known:
            return ('old', known[value])
        if inverse_net is None:
            raise SystemExit('no base net for a patch input')
        net = fresh_net()
        add_cell('INVx1_ASAP7_75t_R', [['A', ('old', inverse_net)], ['Y', net]])
        known_new[value] = net
        return net

    known_new = {}
    free = Patterns(1)
    for name in base_registers:
        if name.startswith('allocator.mr_coverage['):
            free.values[('register', name, 'QN')] = MASK
    uncovered_values = simulate(base, functions, free)

    def fanin(net, depth=3):
        found = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                source = base.driver.get(current)
                if source is None or source[0] == 'port' or sequential(base.cells[source[0]][0]):
                    continue
                for pin, input_net in base.cells[source[0]][1].items():
                    if pin not in OUTPUT_PINS and input_net not in found:
                        found.append(input_net)
                        following.append(input_net)
            frontier = following
        return found

    def through_buffers(net):
        while net in base.driver and base.driver[net][0] != 'port' \
                and family(base.cells[base.driver[net][0]][0]) == 'BUF':
            net = base.cells[base.driver[net][0]][1]['A']
        return net

    def covered_form(map_register, coverage_register):
        pointer = uncovered_values[input_of(map_register)]
        uncovered_net = output_of(coverage_register)
        uncovered = base_values[uncovered_net]
        covered = MASK ^ uncovered
        target = pointer | uncovered
        if target in known:
            return ('old', known[target]), False
        if MASK ^ target in known:
            return ('old', known[MASK ^ target]), True
        if target in known_new:
            return known_new[target], False
        if MASK ^ target in known_new:
            return known_new[MASK ^ target], True
        coverage = lambda: exact(covered, uncovered_net)
        candidates = fanin(input_of(map_register))

        # ways to build it, each with its cell count: a gate of the cone with
        # its coverage input turned over, a net of the cone ORed with the
        # inverted coverage, or two nets of the cone with it
        ways = []
        for net in [input_of(map_register)] + candidates:
            source = base.driver.get(net)
            if source is None or source[0] == 'port' or sequential(base.cells[source[0]][0]):
                continue
            cell, pins = base.cells[source[0]]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            for pin, input_net in sorted(inputs.items()):
                if base_values[input_net] not in (covered, uncovered):
                    continue
                turned = {p: base_values[n] for p, n in inputs.items()}
                turned[pin] = MASK ^ base_values[input_net]
                flipped = evaluate(cell, source[1], turned)
                if flipped in (target, MASK ^ target):
                    ways.append((1 if flipped == target else 1.5, 'turn', cell, source[1], inputs, pin, flipped == target))
        for net in candidates:
            if (base_values[net] ^ pointer) & covered == 0:
                ways.append((1, 'or', 'OR2x2_ASAP7_75t_R', [net]))
            if (base_values[net] ^ pointer ^ MASK) & covered == 0:
                ways.append((1, 'nand', 'NAND2x1_ASAP7_75t_R', [net]))
        if not ways:
            for first, second in itertools.combinations(candidates, 2):
                if ((base_values[first] & base_values[second]) ^ pointer ^ MASK) & covered == 0:
                    ways.append((1, 'nand', 'NAND3x1_ASAP7_75t_R', [first, second]))
                if ((base_values[first] | base_values[second]) ^ pointer) & covered == 0:
                    ways.append((1, 'or', 'OR3x1_ASAP7_75t_R', [first, second]))
        if not ways:
            raise SystemExit('no base net gives %s under the coverage of %s' % (map_register, coverage_register))

        result = fresh_net()
        way = min(ways, key=lambda way: way[0])
        if way[1] == 'turn':
            cost, kind, cell, output_pin, inputs, pin, same = way
            other = ('old', uncovered_net) if base_values[inputs[pin]] == covered else coverage()
            connections = [[p, other if p == pin else ('old', n)] for p, n in sorted(inputs.items())]
            add_cell(cell, connections + [[output_pin, result]])
            if not same:
                known_new[MASK ^ target] = result
                return result, True
        else:
            cost, kind, cell, nets = way
            last = ('old', uncovered_net) if kind == 'or' else coverage()
            pins = 'ABC'
            connections = [[pins[i], ('old', net)] for i, net in enumerate(nets)] + [[pins[len(nets)], last]]
            add_cell(cell, connections + [['Y', result]])
        known_new[target] = result
        return result, False

    # The patch logic is synthesized for each row with the polarity of each
    # pointer input that the base gives at least cost, so that no inverter
    # stands between a turned gate and the summary.
    def row_patch(row, inverted):
        folder = os.path.dirname(os.path.abspath(out_path))
        wrapper = os.path.join(folder, 'changed_row%d.v' % row)
        netlist = os.path.join(folder, 'changed_row%d_mapped.v' % row)
        mask = sum(1 << bit for bit in range(64) if inverted[bit])
        with open(wrapper, 'w') as out:
            out.write('module fpa_changed_row (\n'
                      '  input  wire [63:0] pointers,\n'
                      '  input  wire [7:0]  even_coverage,\n'
                      '  input  wire [7:0]  even_coverage_n,\n'
                      '  input  wire [7:0]  odd_coverage,\n'
                      '  input  wire [7:0]  odd_coverage_n,\n'
                      '  input  wire [2:0]  even_plane,\n'
                      '  input  wire [2:0]  even_plane_n,\n'
                      '  input  wire [2:0]  odd_plane,\n'
                      '  input  wire [2:0]  odd_plane_n,\n'
                      '  output wire        even_changed,\n'
                      '  output wire        odd_changed\n'
                      ');\n\n'
                      "  fpa_changed_patch #(.INVERTED(64'h%016x)) patch (\n"
                      '    .pointers(pointers),\n'
                      '    .even_coverage(even_coverage),\n'
                      '    .even_coverage_n(even_coverage_n),\n'
                      '    .odd_coverage(odd_coverage),\n'
                      '    .odd_coverage_n(odd_coverage_n),\n'
                      '    .even_plane(even_plane),\n'
                      '    .even_plane_n(even_plane_n),\n'
                      '    .odd_plane(odd_plane),\n'
                      '    .odd_plane_n(odd_plane_n),\n'
                      '    .changed({odd_changed, even_changed})\n'
                      '  );\n\n'
                      'endmodule\n' % mask)
        libraries = os.environ['PATCH_LIBS'].split()
        dont_use = os.environ['DONT_USE'].split()
        script = ''.join('read_liberty -lib %s; ' % lib for lib in libraries)
        script += 'read_verilog %s %s; synth -top fpa_changed_row -flatten; ' % (patch_path, wrapper)
        script += 'abc -D 909 %s %s; ' % (' '.join('-liberty %s' % lib for lib in libraries),
                                          ' '.join('-dont_use %s' % cell for cell in dont_use))
        script += 'opt_clean -purge; write_verilog -noattr %s' % netlist
        result = subprocess.run(['yosys', '-q', '-l', netlist + '.log', '-p', script], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit('yosys failed on %s: %s' % (wrapper, result.stderr[-2000:]))
        return Netlist(netlist)

    values_new = {}
    patch_outputs = {}
    for row in range(2):
        ports = {}
        inverted = []
        for bit in range(64):
            pixel, sample = bit // 32, (bit % 32) // 4
            net, flip = covered_form(register('allocator.fl_map[%d]' % (64 * row + bit)),
                                     register('allocator.mr_coverage[%d]' % (16 * row + 8 * pixel + sample)))
            ports['pointers[%d]' % bit] = net
            inverted.append(flip)
        for sample in range(8):
            for side, pixel in (('even', 0), ('odd', 1)):
                coverage_register = register('allocator.mr_coverage[%d]' % (16 * row + 8 * pixel + sample))
                # made only if the mapped patch reads it
                ports['%s_coverage[%d]' % (side, sample)] = (
                    lambda net=output_of(coverage_register): exact(MASK ^ base_values[net], net))
                ports['%s_coverage_n[%d]' % (side, sample)] = ('old', output_of(coverage_register))
        # each plane bit is read at its root, ahead of the base's buffers and
        # its last inverter, and the patch makes the other polarity there:
        # the routed base has repair buffers between the root and that
        # inverter
        for bit in range(3):
            for side, offset in (('even', 0), ('odd', 3)):
                plane = through_buffers(input_of(register('allocator.fl_planes[%d]' % (6 * row + offset + bit))))
                source = base.driver[plane]
                ends_inverted = source[0] != 'port' and family(base.cells[source[0]][0]) == 'INV'
                root = through_buffers(base.cells[source[0]][1]['A']) if ends_inverted else plane
                other = fresh_net()
                add_cell('INVx1_ASAP7_75t_R', [['A', ('old', root)], ['Y', other]])
                ports['%s_plane[%d]' % (side, bit)] = other if ends_inverted else ('old', root)
                ports['%s_plane_n[%d]' % (side, bit)] = ('old', root) if ends_inverted else other
        flags = [fresh_net(), fresh_net()]
        ports['even_changed'] = flags[0]
        ports['odd_changed'] = flags[1]
        internal = {}
        patch = row_patch(row, inverted)
        print('row %d: %d pointer inputs taken inverted, %d patch cells' % (row, sum(inverted), len(patch.cells)))
        for name, (cell, pins) in sorted(patch.cells.items()):
            connections = []
            for pin, net in sorted(pins.items()):
                if net in ports:
                    if callable(ports[net]):
                        ports[net] = ports[net]()
                    connections.append([pin, ports[net]])
                else:
                    if net not in internal:
                        internal[net] = fresh_net()
                    connections.append([pin, internal[net]])
            add_cell(cell, connections)
        for pixel in range(2):
            patch_outputs['allocator.fl_changed[%d]$_DFF_P_' % (2 * row + pixel)] = flags[pixel]

    registers = []
    for name in new_registers:
        cell, pins = eco.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == 'CLK':
                connections.append([pin, ('clock',) + tuple(eco.driver[net])])
            elif pin == 'D' and name in patch_outputs:
                connections.append([pin, patch_outputs[name]])
            else:
                connections.append([pin, drive(net)])
        registers.append([name, cell, connections])
    cone_cells = len(cells)

    # the base's readers of each OR
    # Each source register's output reaches its readers directly, through
    # buffers, or through inverters; the reader sees it true or inverted. A
    # reader of the OR alone then reads, in each pin, the new register that
    # stands for the source of that pin.
    rewires = []
    inverted_outputs = {}
    for news, sources in groups:
        outputs_of = {source: (new, drive(eco.cells[new][1]['QN'])) for new, source in zip(news, sources)}
        literals = {}
        for source in sources:
            stack = [(base.cells[source][1]['QN'], True)]
            while stack:
                net, inverted = stack.pop()
                literals[net] = (source, inverted)
                for inst, pin in base.loads[net]:
                    if inst != 'port' and family(base.cells[inst][0]) in ('BUF', 'INV'):
                        stack.append((base.cells[inst][1]['Y'], inverted ^ (family(base.cells[inst][0]) == 'INV')))
        readers = set(inst for net in literals for inst, pin in base.loads[net]
                      if inst != 'port' and family(base.cells[inst][0]) not in ('BUF', 'INV')
                      and not sequential(base.cells[inst][0]))
        for inst in sorted(readers):
            cell, pins = base.cells[inst]
            read = {pin: literals[net] for pin, net in pins.items() if net in literals and pin not in OUTPUT_PINS}
            if len(set(source for source, inverted in read.values())) < len(sources):
                continue
            # the gate's output over every value of the sources, other inputs random
            others = {pin: random.Random(len(pin)).getrandbits(WIDTH) for pin in pins if pin not in OUTPUT_PINS}
            outputs = defaultdict(set)
            for bits in range(1 << len(sources)):
                assignment = dict(others)
                for pin, (source, inverted) in read.items():
                    bit = (bits >> sources.index(source)) & 1
                    assignment[pin] = MASK * (bit ^ inverted)
                for output_pin in pins:
                    if output_pin in OUTPUT_PINS:
                        outputs[bits > 0].add(evaluate(cell, output_pin, assignment))
            if len(outputs[True]) != 1:
                continue
            for pin, (source, inverted) in sorted(read.items()):
                register, output = outputs_of[source]
                if inverted:
                    new_source = output
                else:
                    if register not in inverted_outputs:
                        inverted_outputs[register] = fresh_net()
                        add_cell('INVx1_ASAP7_75t_R', [['A', output], ['Y', inverted_outputs[register]]])
                    new_source = inverted_outputs[register]
                rewires.append([inst, pin, pins[pin], new_source])

    def patched_netlist():
        patched = Netlist.__new__(Netlist)
        patched.inputs = base.inputs
        patched.outputs = base.outputs
        patched.cells = dict(base.cells)
        for inst, pin, net, source in rewires:
            cell, pins = patched.cells[inst]
            patched.cells[inst] = (cell, dict(pins, **{pin: source[1]}))
        for name, (cell, connections) in cells.items():
            patched.cells[name] = (cell, {pin: source[1] for pin, source in connections})
        for name, cell, connections in registers:
            patched.cells[name] = (cell, {pin: source[1] for pin, source in connections if pin != 'CLK'})
        patched.link()
        return patched

    # the patched base against the ECO netlist
    patched = patched_netlist()
    patched_points = endpoints(patched)
    for seed in (2, 3):
        check = Patterns(seed)
        eco_check = simulate(eco, functions, check)
        differ = [point for point, net in eco_points.items() if point[1] != 'CLK'
                  and eco_check[net] != simulate_cache(patched, functions, check, seed)[patched_points[point]]]
        print('check with seed %d: %d register inputs differ between the patched base and the ECO netlist'
              % (seed, len(differ)))
        for point in differ[:20]:
            print('differs %s/%s' % point)
        if differ:
            raise SystemExit('the patched base does not match the ECO netlist')

    def handle(source):
        kind, net = source[0], source[1]
        if kind != 'old':
            return list(source)
        driver = base.driver.get(net)
        if driver is None:
            raise SystemExit('base net %s has no driver' % net)
        if driver[0] == 'port':
            return ['old', 'port', net]
        inst, pin = driver
        if family(base.cells[inst][0]) == 'BUF':
            return handle(('old', base.cells[inst][1]['A']))
        return ['old', 'pin', inst, pin]

    with open(out_path, 'w') as out:
        out.write('set patch_registers {\n')
        for name, cell, connections in registers:
            out.write('  {%s} %s {%s}\n' % (name, cell, tcl([[pin, handle(source)] for pin, source in connections])))
        out.write('}\n')
        out.write('set patch_cells {\n')
        for name in sorted(cells, key=lambda n: int(n.split('_')[-1])):
            cell, connections = cells[name]
            out.write('  %s %s {%s}\n' % (name, cell, tcl([[pin, handle(source)] for pin, source in connections])))
        out.write('}\n')
        out.write('set patch_rewires {\n')
        for inst, pin, net, source in rewires:
            out.write('  {%s} {%s} {%s} {%s}\n' % (inst, pin, tcl(handle(('old', net))), tcl(handle(source))))
        out.write('}\n')
    print('patch: %d registers and %d gates to add (%d for their inputs), %d base pins to drive anew'
          % (len(registers), len(cells), cone_cells, len(rewires)))
    for inst, pin, net, source in rewires:
        print('rewire %s/%s from %s to %s' % (inst, pin, net, source[1]))


_simulated = {}


def simulate_cache(netlist, functions, patterns, seed):
    if seed not in _simulated:
        _simulated[seed] = simulate(netlist, functions, patterns)
    return _simulated[seed]


def tcl(value):
    return ' '.join('{%s}' % tcl(item) if isinstance(item, (list, tuple)) else '{%s}' % item for item in value)


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
