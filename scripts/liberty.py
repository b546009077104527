"""Groups and attributes of a Liberty file."""

import re


def groups(text, keyword):
    """Yield (argument, body) of each top-level group named keyword inside text."""
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{" % keyword)
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError("unbalanced group %s(%s)" % (keyword, match.group(1)))
        yield match.group(1), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def own_level(body):
    """The body with every nested group removed, so attributes are read at this level only."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def parse_function(text):
    """A Liberty function as a tree of ("var", name), ("const", value), ("not", x) and ("and" | "or" | "xor",
    operands...). Binding from tightest: ! and ', then ^, then * & and juxtaposition, then + |."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise ValueError("unreadable function %r" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def joined(kind, operands):
        return operands[0] if len(operands) == 1 else (kind,) + tuple(operands)

    def either():
        operands = [both()]
        while peek() in ("+", "|"):
            take()
            operands.append(both())
        return joined("or", operands)

    def both():
        operands = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            operands.append(exclusive())
        return joined("and", operands)

    def exclusive():
        operands = [single()]
        while peek() == "^":
            take()
            operands.append(single())
        return joined("xor", operands)

    def single():
        token = take() if peek() is not None else None
        if token == "!":
            tree = ("not", single())
        elif token == "(":
            tree = either()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            tree = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise ValueError("unreadable function %r" % text)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = either()
    if position != len(tokens):
        raise ValueError("unreadable function %r" % text)
    return tree


def cell_functions(paths):
    """Output functions of every cell in the given Liberty files, as {cell: {pin: tree}}."""
    functions = {}
    for path in paths:
        for name, body in groups(open(path).read(), "cell"):
            for pin, pin_body in groups(body, "pin"):
                level = own_level(pin_body)
                function = attribute(level, "function")
                if attribute(level, "direction") == "output" and function:
                    functions.setdefault(name, {})[pin] = parse_function(function)
    return functions
