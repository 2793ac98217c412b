import re

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def parse(text):
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == '(':
            stack.append([])
        elif token == ')':
            if len(stack) < 2:
                raise SaifError(f'unbalanced parenthesis at offset {match.start()}')
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != 'SAIFILE':
        raise SaifError('not one SAIFILE group')
    return stack[0][0]


def read(path):
    with open(path) as handle:
        text = handle.read()
    return text, parse(text)


def header(tree):
    values = {}
    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] in ('DURATION', 'TIMESCALE', 'DIVIDER'):
            values[item[0]] = item[1:]
    if 'DURATION' not in values:
        raise SaifError('no DURATION')
    return values


def find_scope(tree, scope):
    node = tree
    for part in scope.split('/'):
        found = None
        for item in node[1:]:
            if isinstance(item, list) and len(item) > 1 and item[0] == 'INSTANCE' and unescape(item[1]) == part:
                found = item
                break
        if found is None:
            raise SaifError(f'no instance {part} of scope {scope}')
        node = found
    return node


def net_values(entry):
    values = {}
    for field in entry[1:]:
        if not isinstance(field, list) or len(field) != 2 or field[0] not in ('T0', 'T1', 'TX', 'TC', 'IG'):
            raise SaifError(f'unexpected field {field} of {entry[0]}')
        values[field[0]] = int(field[1])
    for key in ('T0', 'T1', 'TC'):
        if key not in values:
            raise SaifError(f'{entry[0]} has no {key}')
    return values


def scope_activity(node):
    """Nets of the scope and pins of each instance below it, by unescaped name."""
    nets = {}
    pins = {}
    for item in node[2:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == 'NET':
            for entry in item[1:]:
                nets[unescape(entry[0])] = net_values(entry)
        elif item[0] == 'INSTANCE':
            instance = unescape(item[1])
            own = {}
            for group in item[2:]:
                if isinstance(group, list) and group and group[0] == 'NET':
                    for entry in group[1:]:
                        own[unescape(entry[0])] = net_values(entry)
            pins[instance] = own
    return nets, pins
