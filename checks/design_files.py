"""Readers for the LEF, DEF and Verilog files that the own checks measure."""

import os
import re
import subprocess
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
CELL_NAME = re.compile(r'^(?P<kind>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAP)')


class CheckError(Exception):
    pass


def fail(name, message):
    print(f'{name}: FAIL, {message}')
    sys.exit(1)


def unescape(name):
    return name.replace('\\', '')


def flavour(master):
    match = CELL_NAME.match(master)
    return match.group('flavour') if match else None


def is_physical(master):
    return bool(PHYSICAL.match(master))


# KIT FILES
def kit_lefs(root='.'):
    """The technology, cell and macro LEFs, as the flow's kit script lists them."""
    script = ('source flow/kit.tcl\n'
              'puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] \\n]\n')
    environment = dict(os.environ)
    environment.setdefault('FLOW_HOME', '/opt/orfs/flow')
    result = subprocess.run(['tclsh'], input=script, text=True, capture_output=True,
                            cwd=root, env=environment)
    if result.returncode != 0:
        raise CheckError(f'flow/kit.tcl: {result.stderr.strip()}')
    paths = result.stdout.split()
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise CheckError(f'missing LEF {missing[0]}')
    return paths


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}        # name: (direction, use, [(layer, rect)])
        self.obstructions = []  # (layer, rect)


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}  # name: {'type', 'width', 'pitch', 'direction'}
        self.vias = {}    # name: [(layer, rect)]
        self.site_height = None

    def read(self, path):
        if not os.path.exists(path):
            raise CheckError(f'missing LEF {path}')
        with open(path) as handle:
            text = re.sub(r'#[^\n]*', '', handle.read())
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == 'MACRO':
                position = self._macro(tokens, position + 1)
            elif word == 'LAYER':
                position = self._layer(tokens, position + 1)
            elif word == 'VIA':
                position = self._via(tokens, position + 1)
            elif word == 'SITE':
                position = self._site(tokens, position + 1)
            elif word in ('VIARULE', 'PROPERTYDEFINITIONS', 'NONDEFAULTRULE', 'SPACING'):
                position = skip_block(tokens, position)
            else:
                position += 1
        return self

    def _site(self, tokens, position):
        name = tokens[position]
        end = find_end(tokens, position, name)
        for index in range(position, end):
            if tokens[index] == 'SIZE' and self.site_height is None:
                self.site_height = float(tokens[index + 3])
        return end + 2

    def _layer(self, tokens, position):
        name = tokens[position]
        end = find_end(tokens, position, name)
        layer = {'type': None, 'width': None, 'pitch': None, 'direction': None}
        for index in range(position + 1, end):
            word = tokens[index]
            if word == 'TYPE':
                layer['type'] = tokens[index + 1]
            elif word == 'WIDTH' and layer['width'] is None:
                layer['width'] = float(tokens[index + 1])
            elif word == 'PITCH' and layer['pitch'] is None:
                layer['pitch'] = float(tokens[index + 1])
            elif word == 'DIRECTION':
                layer['direction'] = tokens[index + 1]
        self.layers[name] = layer
        return end + 2

    def _via(self, tokens, position):
        name = tokens[position]
        end = find_end(tokens, position, name)
        self.vias[name] = shapes(tokens, position + 1, end)
        return end + 2

    def _macro(self, tokens, position):
        macro = Macro(tokens[position])
        end = find_end(tokens, position, macro.name)
        index = position + 1
        while index < end:
            word = tokens[index]
            if word == 'CLASS':
                macro.kind = tokens[index + 1]
                index += 2
            elif word == 'SIZE':
                macro.width = float(tokens[index + 1])
                macro.height = float(tokens[index + 3])
                index += 4
            elif word == 'PIN':
                pin = tokens[index + 1]
                pin_end = find_end(tokens, index + 1, pin)
                direction = use = None
                for inner in range(index + 2, pin_end):
                    if tokens[inner] == 'DIRECTION':
                        direction = tokens[inner + 1]
                    elif tokens[inner] == 'USE':
                        use = tokens[inner + 1]
                macro.pins[pin] = (direction, use, shapes(tokens, index + 2, pin_end))
                index = pin_end + 2
            elif word == 'OBS':
                obs_end = index + 1
                while tokens[obs_end] != 'END':
                    obs_end += 1
                macro.obstructions = shapes(tokens, index + 1, obs_end)
                index = obs_end + 1
            else:
                index += 1
        self.macros[macro.name] = macro
        return end + 2


def find_end(tokens, position, name):
    for index in range(position + 1, len(tokens) - 1):
        if tokens[index] == 'END' and tokens[index + 1] == name:
            return index
    raise CheckError(f'LEF block {name} has no end')


def skip_block(tokens, position):
    if tokens[position] == 'SPACING':
        while tokens[position] != 'END' or tokens[position + 1] != 'SPACING':
            position += 1
        return position + 2
    name = tokens[position + 1]
    if tokens[position] == 'PROPERTYDEFINITIONS':
        name = 'PROPERTYDEFINITIONS'
    try:
        return find_end(tokens, position, name) + 2
    except CheckError:
        return position + 2


def shapes(tokens, start, end):
    found = []
    layer = None
    index = start
    while index < end:
        word = tokens[index]
        if word == 'LAYER':
            layer = tokens[index + 1]
            index += 2
        elif word == 'RECT':
            index += 1
            if tokens[index] == 'MASK':
                index += 2
            values = [float(value) for value in tokens[index:index + 4]]
            found.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3]))))
            index += 4
        elif word == 'POLYGON':
            index += 1
            values = []
            while tokens[index] != ';':
                if tokens[index] != 'MASK':
                    values.append(float(tokens[index]))
                index += 1
            xs = values[0::2]
            ys = values[1::2]
            found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            index += 1
    return found


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# DEF
class Component:
    __slots__ = ('name', 'master', 'x', 'y', 'orient', 'status')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = None
        self.orient = 'N'
        self.status = 'UNPLACED'


class Design:
    def __init__(self):
        self.name = ''
        self.units = 1000.0
        self.die = None
        self.rows = []        # (x, y, x_end, site)
        self.tracks = []      # (axis, start, count, step, layers)
        self.components = {}
        self.pins = {}        # name: {'net', 'direction', 'use', 'shapes': [(layer, rect)]}
        self.nets = {}        # name: [(instance or 'PIN', pin)]
        self.wires = {}       # layer: [rect], regular nets, only when asked for
        self.special_wires = {}
        self.blockages = []   # (layer or 'PLACEMENT', rect)
        self.vias = {}        # name: [(layer, rect)] in microns

    def um(self, value):
        return float(value) / self.units


def read_def(path, routing=False, library=None):
    if not os.path.exists(path):
        raise CheckError(f'missing DEF {path}')
    with open(path) as handle:
        text = handle.read()
    design = Design()
    tokens = TOKEN.findall(text)
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == 'DESIGN':
            design.name = tokens[position + 1]
            position += 3
        elif word == 'UNITS':
            design.units = float(tokens[position + 3])
            position += 5
        elif word == 'DIEAREA':
            end = tokens.index(';', position)
            values = [float(token) for token in tokens[position + 1:end] if token not in '()']
            xs = [design.um(value) for value in values[0::2]]
            ys = [design.um(value) for value in values[1::2]]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            position = end + 1
        elif word == 'ROW':
            _row(design, tokens, position)
            position = tokens.index(';', position) + 1
        elif word == 'TRACKS':
            end = tokens.index(';', position)
            layers = tokens[tokens.index('LAYER', position) + 1:end]
            design.tracks.append((tokens[position + 1], design.um(tokens[position + 2]),
                                  int(tokens[position + 4]), design.um(tokens[position + 6]), layers))
            position = end + 1
        elif word == 'END' and position + 1 < len(tokens) and tokens[position + 1] == 'DESIGN':
            break
        elif word in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS') and \
                position + 2 < len(tokens) and tokens[position + 2] == ';':
            end = tokens.index('END', position)
            while tokens[end + 1] != word:
                end = tokens.index('END', end + 1)
            section = tokens[position + 3:end]
            if word == 'COMPONENTS':
                _components(design, section)
            elif word == 'PINS':
                _pins(design, section)
            elif word == 'NETS':
                _nets(design, section, design.wires if routing else None, library)
            elif word == 'SPECIALNETS':
                _nets(design, section, design.special_wires if routing else None, library, special=True)
            elif word == 'BLOCKAGES':
                _blockages(design, section)
            elif word == 'VIAS':
                _vias(design, section)
            position = end + 2
        else:
            position += 1
    if design.die is None:
        raise CheckError(f'{path} has no DIEAREA')
    return design


def statements(section):
    start = 0
    for index, token in enumerate(section):
        if token == ';':
            yield section[start:index]
            start = index + 1


def _row(design, tokens, position):
    site = tokens[position + 2]
    x = design.um(tokens[position + 3])
    y = design.um(tokens[position + 4])
    count = int(tokens[position + 7])
    step = design.um(tokens[position + 11])
    design.rows.append((x, y, x + count * step, site))


def _placement(statement, index, design):
    x = design.um(statement[index + 2])
    y = design.um(statement[index + 3])
    return x, y, statement[index + 5]


def _components(design, section):
    for statement in statements(section):
        if not statement or statement[0] != '-':
            continue
        component = Component(unescape(statement[1]), statement[2])
        for index, word in enumerate(statement):
            if word in ('PLACED', 'FIXED', 'COVER'):
                component.x, component.y, component.orient = _placement(statement, index, design)
                component.status = word
        design.components[component.name] = component


def _transform(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        'N': lambda a, b: (a, b), 'S': lambda a, b: (-a, -b),
        'W': lambda a, b: (-b, a), 'E': lambda a, b: (b, -a),
        'FN': lambda a, b: (-a, b), 'FS': lambda a, b: (a, -b),
        'FW': lambda a, b: (b, a), 'FE': lambda a, b: (-b, -a),
    }[orient]
    points = [turned(a, b) for a, b in corners]
    xs = [x + point[0] for point in points]
    ys = [y + point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def _pins(design, section):
    for statement in statements(section):
        if not statement or statement[0] != '-':
            continue
        pin = {'net': None, 'direction': None, 'use': None, 'shapes': []}
        pending = []
        for index, word in enumerate(statement):
            if word == 'NET':
                pin['net'] = unescape(statement[index + 1])
            elif word == 'DIRECTION':
                pin['direction'] = statement[index + 1]
            elif word == 'USE':
                pin['use'] = statement[index + 1]
            elif word == 'LAYER' and statement[index - 1] == '+':
                values = [design.um(value) for value in statement[index + 2:index + 10] if value not in '()']
                pending.append((statement[index + 1], tuple(values[:4])))
            elif word in ('PLACED', 'FIXED', 'COVER'):
                x, y, orient = _placement(statement, index, design)
                for layer, rect in pending:
                    pin['shapes'].append((layer, _transform(rect, x, y, orient)))
                pending = []
        design.pins[unescape(statement[1])] = pin


def _blockages(design, section):
    for statement in statements(section):
        if not statement or statement[0] != '-':
            continue
        layer = statement[2] if statement[1] == 'LAYER' else 'PLACEMENT'
        for index, word in enumerate(statement):
            if word == 'RECT':
                values = [design.um(value) for value in statement[index + 1:index + 9] if value not in '()']
                design.blockages.append((layer, tuple(values[:4])))


def _vias(design, section):
    for statement in statements(section):
        if not statement or statement[0] != '-':
            continue
        name = statement[1]
        found = []
        fields = {}
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == 'RECT':
                values = [design.um(value) for value in statement[index + 2:index + 10] if value not in '()']
                found.append((statement[index + 1], tuple(values[:4])))
                index += 8
            elif word in ('CUTSIZE', 'CUTSPACING', 'ROWCOL', 'ORIGIN', 'OFFSET'):
                fields[word] = [float(value) for value in statement[index + 1:index + 3]]
                index += 3
            elif word == 'ENCLOSURE':
                fields[word] = [float(value) for value in statement[index + 1:index + 5]]
                index += 5
            elif word == 'LAYERS':
                fields[word] = statement[index + 1:index + 4]
                index += 4
            else:
                index += 1
        if 'CUTSIZE' in fields:
            rows, columns = fields.get('ROWCOL', [1, 1])
            cut_x, cut_y = fields['CUTSIZE']
            space_x, space_y = fields.get('CUTSPACING', [0, 0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom_x, bottom_y, top_x, top_y = fields['ENCLOSURE']
            offset_x, offset_y = fields.get('ORIGIN', [0, 0])
            for layer, grow_x, grow_y in ((fields['LAYERS'][0], bottom_x, bottom_y),
                                          (fields['LAYERS'][2], top_x, top_y)):
                half_x = width / 2 + grow_x
                half_y = height / 2 + grow_y
                found.append((layer, tuple(design.um(value) for value in (
                    offset_x - half_x, offset_y - half_y, offset_x + half_x, offset_y + half_y))))
        design.vias[name] = found


def _nets(design, section, wires, library, special=False):
    for statement in statements(section):
        if not statement or statement[0] != '-':
            continue
        name = unescape(statement[1])
        connections = []
        index = 2
        while index < len(statement) and statement[index] == '(':
            connections.append((unescape(statement[index + 1]), statement[index + 2]))
            index += 4
        if not special:
            design.nets[name] = connections
        if wires is None:
            continue
        _routing(design, statement[index:], wires, library, special)


def _routing(design, words, wires, library, special):
    layer = None
    width = 0.0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD') and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            index += 2
            if special:
                width = design.um(words[index])
                index += 1
            elif library is not None and layer in library.layers:
                width = library.layers[layer]['width'] or 0.0
        elif word == 'RECT' and index + 1 < len(words) and words[index + 1] != '(':
            values = [design.um(value) for value in words[index + 2:index + 10] if value not in '()']
            wires.setdefault(words[index + 1], []).append(tuple(values[:4]))
            index += 10
        elif word == 'RECT':
            index += 6
        elif word == '(' and layer is not None:
            x = words[index + 1]
            y = words[index + 2]
            close = words.index(')', index)
            point = (design.um(x) if x != '*' else last[0], design.um(y) if y != '*' else last[1])
            if last is not None and (point[0] != last[0] or point[1] != last[1]):
                half = width / 2
                wires.setdefault(layer, []).append((min(point[0], last[0]) - half, min(point[1], last[1]) - half,
                                                    max(point[0], last[0]) + half, max(point[1], last[1]) + half))
            last = point
            index = close + 1
        elif last is not None and (word in design.vias or (library is not None and word in library.vias)):
            via = design.vias.get(word) or library.vias[word]
            for via_layer, rect in via:
                wires.setdefault(via_layer, []).append(
                    (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]))
            # The path goes on in the via's other metal layer.
            metals = [via_layer for via_layer, _ in via if via_layer != layer and library is not None and
                      library.layers.get(via_layer, {}).get('type') == 'ROUTING']
            if metals and not special:
                layer = metals[0]
                width = library.layers[layer]['width'] or 0.0
            index += 1
        else:
            index += 1


# VERILOG
class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: direction
        self.instances = {}  # name: (cell, {pin: net})
        self.aliases = {}    # net: net, from assign statements


VERILOG_TOKEN = re.compile(r'\\\S+|//[^\n]*|/\*.*?\*/|\'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S', re.S)


def read_verilog(path, top=None):
    if not os.path.exists(path):
        raise CheckError(f'missing netlist {path}')
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(('//', '/*'))]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == 'module':
            netlist, index = _module(tokens, index + 1)
            modules[netlist.name] = netlist
        else:
            index += 1
    if not modules:
        raise CheckError(f'{path} holds no module')
    if top is None:
        instantiated = {cell for module in modules.values() for cell, _ in module.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        top = tops[0] if len(tops) == 1 else list(modules)[-1]
    if top not in modules:
        raise CheckError(f'{path} has no module {top}')
    return modules[top], modules


def _name(token):
    return token[1:] if token.startswith('\\') else token


def _net(tokens, index):
    """One net expression: a name, a bit select or a constant. Returns the name and the next index."""
    token = tokens[index]
    if token.isdigit() and index + 1 < len(tokens) and tokens[index + 1].startswith("'"):
        return token + tokens[index + 1], index + 2
    if token.startswith("'"):
        return token, index + 1
    name = _name(token)
    index += 1
    if index < len(tokens) and tokens[index] == '[':
        close = tokens.index(']', index)
        name += '[' + ''.join(tokens[index + 1:close]) + ']'
        index = close + 1
    return name, index


def _module(tokens, index):
    netlist = Netlist(_name(tokens[index]))
    index = tokens.index(';', index) + 1
    widths = {}
    while tokens[index] != 'endmodule':
        word = tokens[index]
        end = tokens.index(';', index)
        if word in ('input', 'output', 'inout', 'wire'):
            body = tokens[index + 1:end]
            low = high = None
            if body and body[0] == '[':
                high, low = int(body[1]), int(body[3])
                body = body[5:]
            for token in body:
                if token == ',':
                    continue
                name = _name(token)
                if word != 'wire':
                    if high is None:
                        netlist.ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            netlist.ports[f'{name}[{bit}]'] = word
                widths[name] = (high, low)
        elif word == 'assign':
            left, after = _net(tokens, index + 1)
            right, _ = _net(tokens, after + 1)
            netlist.aliases[left] = right
        else:
            cell = _name(word)
            position = index + 1
            if tokens[position] == '#':
                depth = 0
                position += 1
                while True:
                    depth += tokens[position] == '('
                    depth -= tokens[position] == ')'
                    position += 1
                    if depth == 0:
                        break
            instance = _name(tokens[position])
            pins = {}
            position += 2
            while position < end:
                if tokens[position] == '.':
                    pin = _name(tokens[position + 1])
                    position += 3
                    if tokens[position] == ')':
                        pins[pin] = None
                    elif tokens[position] == '{':
                        # A concatenation lists the bits of a bus pin, most significant first.
                        bits = []
                        position += 1
                        while tokens[position] != '}':
                            if tokens[position] == ',':
                                position += 1
                                continue
                            net, position = _net(tokens, position)
                            bits.append(net)
                        for offset, net in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - offset}]'] = net
                    else:
                        net, position = _net(tokens, position)
                        if net in widths and widths[net][0] is not None:
                            high, low = widths[net]
                            for bit in range(min(low, high), max(low, high) + 1):
                                pins[f'{pin}[{bit - min(low, high)}]'] = f'{net}[{bit}]'
                        else:
                            pins[pin] = net
                position += 1
            netlist.instances[instance] = (cell, pins)
        index = end + 1
    return netlist, index + 1


# CONNECTIVITY
class Connectivity:
    """Cells, pins and nets of one level, from a DEF or a flat netlist."""

    def __init__(self):
        self.cells = {}     # instance: master
        self.pin_net = {}   # (instance, pin): net
        self.net_pins = {}  # net: [(instance, pin)]
        self.ports = {}     # port: (direction, net)

    def connect(self, instance, pin, net):
        self.pin_net[(instance, pin)] = net
        self.net_pins.setdefault(net, []).append((instance, pin))

    @classmethod
    def from_def(cls, design):
        graph = cls()
        for name, component in design.components.items():
            graph.cells[name] = component.master
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == 'PIN':
                    continue
                graph.connect(instance, pin, net)
        for port, pin in design.pins.items():
            if pin['use'] in ('POWER', 'GROUND'):
                continue
            graph.ports[port] = (pin['direction'].lower(), pin['net'])
        return graph

    @classmethod
    def from_netlist(cls, netlist):
        graph = cls()
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases.items():
            parent[root(left)] = root(right)
        for name, (cell, pins) in netlist.instances.items():
            graph.cells[name] = cell
            for pin, net in pins.items():
                if net is not None and not net.startswith(('{', "'")) and "'" not in net:
                    graph.connect(name, pin, root(net))
        for port, direction in netlist.ports.items():
            graph.ports[port] = (direction, root(port))
        return graph


BUFFER = re.compile(r'^(BUF|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')


def trace_chains(graph, chains, blocks=None):
    """Follows scan_in[k] to scan_out[k] through scan flops, buffers, inverters and hard blocks.

    blocks maps a hard block's master to the (flops, inversions) of each of its chains.
    Returns one dict a chain: flops (instance names, or block:chain entries), length, inversions.
    """
    blocks = blocks or {}
    results = []
    for chain in range(chains):
        port = f'scan_in[{chain}]'
        if port not in graph.ports:
            raise CheckError(f'no port {port}')
        net = graph.ports[port][1]
        members = []
        length = 0
        inversions = 0
        seen = set()
        while True:
            targets = _scan_targets(graph, net, blocks)
            if len(targets) != 1:
                where = members[-1] if members else port
                names = ', '.join(f'{target[0]}/{target[1]}' for target in targets[:4]) or 'nothing'
                raise CheckError(f'chain {chain} after {where} reaches {len(targets)} scan inputs ({names})')
            instance, pin, flips = targets[0]
            inversions += flips
            if instance == 'PORT':
                break
            if instance in seen:
                raise CheckError(f'chain {chain} loops at {instance}')
            seen.add(instance)
            master = graph.cells[instance]
            if master in blocks:
                inner = int(re.match(r'scan_in\[(\d+)\]', pin).group(1))
                block_length, block_inversions = blocks[master][inner]
                members.append(f'{instance}:{inner}')
                length += block_length
                inversions += block_inversions
                net = graph.pin_net.get((instance, f'scan_out[{inner}]'))
            else:
                members.append(instance)
                length += 1
                inversions += 1
                net = graph.pin_net.get((instance, 'QN'))
            if net is None:
                raise CheckError(f'chain {chain} stops at the unconnected output of {members[-1]}')
        results.append({'members': members, 'length': length, 'inversions': inversions})
    return results


def _scan_targets(graph, net, blocks):
    outputs = {port_net: port for port, (direction, port_net) in graph.ports.items()
               if direction == 'output' and port.startswith('scan_out[')}
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, flips = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in outputs:
            found.append(('PORT', outputs[current], flips))
        for instance, pin in graph.net_pins.get(current, []):
            master = graph.cells.get(instance, '')
            if master.startswith('SDF') and pin == 'SI':
                found.append((instance, pin, flips))
            elif master in blocks and pin.startswith('scan_in['):
                found.append((instance, pin, flips))
            elif pin == 'A' and (BUFFER.match(master) or INVERTER.match(master)):
                output = graph.pin_net.get((instance, 'Y'))
                if output is not None:
                    frontier.append((output, flips + (1 if INVERTER.match(master) else 0)))
    return found


def scan_flops(graph):
    return sorted(name for name, master in graph.cells.items() if master.startswith('SDF'))


def buses(names):
    """Groups bit names into {base: width or None for a scalar}, in first-seen order."""
    found = {}
    for name in names:
        match = re.match(r'^(.*)\[(\d+)\]$', name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            found[base] = max(found.get(base) or 0, bit + 1)
        else:
            found[name] = None
    return found


def escaped(name):
    return '\\' + name + ' '


def write_verilog(graph, library, name, path, skip=()):
    """Writes a level's connectivity as a flat structural module."""
    lines = []
    ports = buses(graph.ports)
    lines.append(f'module {name} ({", ".join(ports)});')
    for base, width in ports.items():
        bit = f'{base}[0]' if width else base
        direction = graph.ports[bit][0] if bit in graph.ports else 'input'
        lines.append(f'  {direction} {f"[{width - 1}:0] " if width else ""}{base};')
    # An escaped name that is a plain identifier names the same net as the
    # identifier, so a net that has its scalar port's name is that port.
    for net in sorted(graph.net_pins.keys() | {net for _, net in graph.ports.values()}):
        if net not in ports:
            lines.append(f'  wire {escaped(net)};')
    for port, (direction, net) in graph.ports.items():
        if net == port and port in ports:
            continue
        if direction == 'input':
            lines.append(f'  assign {escaped(net)} = {port};')
        else:
            lines.append(f'  assign {port} = {escaped(net)};')
    pins_of = {}
    for (instance, pin), net in graph.pin_net.items():
        pins_of.setdefault(instance, {})[pin] = net
    spare = 0
    for instance, master in graph.cells.items():
        if instance not in pins_of or is_physical(master) or master in skip:
            continue
        pins = pins_of[instance]
        connections = []
        macro = library.macros.get(master)
        widths = buses(macro.pins) if macro is not None else buses(pins)
        for base, width in widths.items():
            if macro is not None and macro.pins.get(base if width is None else f'{base}[0]', (None, None))[1] in (
                    'POWER', 'GROUND'):
                continue
            if width is None:
                if base in pins:
                    connections.append(f'.{base}({escaped(pins[base])})')
                continue
            bits = []
            for bit in reversed(range(width)):
                net = pins.get(f'{base}[{bit}]')
                if net is None:
                    net = f'unconnected_{spare}'
                    spare += 1
                    lines.append(f'  wire {escaped(net)};')
                bits.append(escaped(net))
            connections.append(f'.{base}({{{", ".join(bits)}}})')
        lines.append(f'  {master} {escaped(instance)} ({", ".join(connections)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def placed_rect(rect, component, macro):
    """A rectangle of a LEF macro in the coordinates of the DEF that places it."""
    x1, y1, x2, y2 = rect
    width, height = macro.width, macro.height
    if component.orient in ('FN', 'S'):
        x1, x2 = width - x2, width - x1
    if component.orient in ('FS', 'S'):
        y1, y2 = height - y2, height - y1
    if component.orient not in ('N', 'FN', 'S', 'FS'):
        raise CheckError(f'{component.name} is turned {component.orient}')
    return (component.x + x1, component.y + y1, component.x + x2, component.y + y2)
