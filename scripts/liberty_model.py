import bisect
import re

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


# PARSER
# Statements are `name : value ;`, `name (arguments) ;` and `name (arguments) { ... }`.
def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = stream[index + 1]
        if following == ":":
            value = stream[index + 2]
            stack[-1].attributes[token] = value
            index += 3
        elif following == "(":
            close = stream.index(")", index + 2)
            arguments = [item for item in stream[index + 2:close] if item != ","]
            if close + 1 < len(stream) and stream[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = close + 1
        else:
            raise ValueError(f"unexpected Liberty token {token!r} before {following!r}")
    return root


def numbers(text):
    return [float(item) for item in text.split(",")]


class Library:
    def __init__(self, path):
        with open(path) as handle:
            root = parse(handle.read())
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library group")
        self.group = libraries[0]
        self.name = self.group.arguments[0]
        self.templates = {}
        for template in self.group.find("lu_table_template"):
            self.templates[template.arguments[0]] = template
        self.pins = {}
        for cell in self.group.find("cell"):
            for pin in cell.find("pin"):
                self.pins[pin.arguments[0]] = pin
            for bus in cell.find("bus"):
                for pin in bus.find("pin"):
                    self.pins[pin.arguments[0]] = pin

    def voltage(self):
        return float(self.group.attributes["nom_voltage"])

    # Value of one table, interpolated (and extrapolated at the ends) at the given variables.
    def lookup(self, table, point):
        values = table.attributes["values"]
        rows = [numbers(row) for row in values]
        if table.arguments[0] == "scalar":
            return rows[0][0]
        template = self.templates[table.arguments[0]]
        axes = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                continue
            index = table.attributes.get(f"index_{axis}", template.attributes[f"index_{axis}"])
            axes.append((numbers(index[0]), point[variable]))
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0], axes[0][1])
        first, first_at = axes[0]
        second, second_at = axes[1]
        column = [interpolate(second, row, second_at) for row in rows]
        return interpolate(first, column, first_at)

    # Arcs of one pin: (related pin, timing type, early) -> timing group. The model gives early delays in the
    # group that carries an sdf_cond.
    def arcs(self, pin_name):
        found = {}
        for timing in self.pins[pin_name].find("timing"):
            key = (timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                   "sdf_cond" in timing.attributes)
            found[key] = timing
        return found


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (at - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


# Worst of the rise and fall tables of a timing group at one point.
def worst(library, timing, kinds, point, pick=max):
    values = [library.lookup(table, point) for kind in kinds for table in timing.find(kind)]
    if not values:
        return None
    return pick(values)
