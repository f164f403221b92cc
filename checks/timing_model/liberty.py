import re

TOKEN = re.compile(r'''\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([(){};:,])|([^\s(){};:,"]+))''', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            raise LibertyError(f'line {line}: cannot read "{text[position:position + 40].splitlines()[0]}"')
        line += text.count('\n', position, match.end())
        position = match.end()
        comment, string, continuation, symbol, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield line, 'string', string[1:-1]
        elif symbol is not None:
            yield line, symbol, symbol
        elif word is not None:
            yield line, 'word', word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek(offset=0):
        return stream[index + offset] if index + offset < len(stream) else (stream[-1][0], 'end', '')

    def take(kind=None):
        nonlocal index
        token = peek()
        if kind and token[1] != kind:
            raise LibertyError(f'line {token[0]}: expected {kind}, found "{token[2]}"')
        index += 1
        return token

    def arguments():
        take('(')
        values = []
        while peek()[1] != ')':
            line, kind, value = take()
            if kind not in ('word', 'string'):
                raise LibertyError(f'line {line}: unexpected "{value}" in a list')
            values.append(value)
            if peek()[1] == ',':
                take(',')
        take(')')
        return values

    def body(group):
        take('{')
        while peek()[1] != '}':
            line, kind, name = take('word')
            if peek()[1] == ':':
                take(':')
                words = []
                while peek()[1] in ('word', 'string'):
                    words.append(take()[2])
                if not words:
                    raise LibertyError(f'line {line}: attribute {name} has no value')
                if peek()[1] == ';':
                    take(';')
                group.attributes[name] = ' '.join(words)
            elif peek()[1] == '(':
                values = arguments()
                if peek()[1] == '{':
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[1] == ';':
                        take(';')
                    if name in ('index_1', 'index_2', 'values'):
                        group.attributes.setdefault(name, []).append(values)
                    else:
                        group.attributes[name] = values
            else:
                raise LibertyError(f'line {line}: cannot read the statement "{name}"')
        take('}')

    line, kind, name = take('word')
    if name != 'library':
        raise LibertyError(f'line {line}: the file does not begin with a library group')
    library = Group(name, arguments(), line)
    body(library)
    if peek()[1] != 'end':
        raise LibertyError(f'line {peek()[0]}: text after the library group')
    return library


def numbers(values):
    return [float(item) for value in values for item in value.replace(',', ' ').split()]


def table(group, templates):
    """Axes and values of one table group, with the axes of its template unless it names its own."""
    template = templates.get(group.arguments[0]) if group.arguments else None
    if group.arguments and group.arguments[0] != 'scalar' and template is None:
        raise LibertyError(f'line {group.line}: unknown template {group.arguments[0]}')
    axes = []
    for number in (1, 2):
        key = f'index_{number}'
        source = group if key in group.attributes else template
        if source is not None and key in source.attributes:
            variable = template.attributes.get(f'variable_{number}') if template is not None else None
            axes.append((variable, numbers(source.attributes[key][0])))
    rows = [numbers([row]) for values in group.attributes.get('values', []) for row in values]
    width = len(axes[1][1]) if len(axes) == 2 else (len(axes[0][1]) if axes else 1)
    height = len(axes[0][1]) if len(axes) == 2 else 1
    flat = [item for row in rows for item in row]
    if len(flat) != width * height:
        raise LibertyError(f'line {group.line}: {len(flat)} values for a {height} x {width} table')
    return axes, [flat[row * width:(row + 1) * width] for row in range(height)]
