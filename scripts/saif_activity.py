#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_activity.py : pin activity table of the block from a SAIF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ============================================================================
# SAIF
# ============================================================================

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


def read_saif(path):
    with open(path) as channel:
        text = channel.read()
    stack = [[]]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Unparsed(f"{path}: unbalanced parenthesis")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise Unparsed(f"{path}: not one SAIFILE")
    return stack[0][0]


def saif_header(saif, path):
    header = {}
    for node in saif[1:]:
        if isinstance(node, list) and node and node[0] in ("TIMESCALE", "DURATION"):
            header[node[0]] = node[1:]
    if "TIMESCALE" not in header or "DURATION" not in header:
        raise Unparsed(f"{path}: no TIMESCALE or DURATION")
    words = "".join(header["TIMESCALE"])
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(fs|ps|ns|us|ms|s)", words)
    if not match:
        raise Unparsed(f"{path}: TIMESCALE {words}")
    return float(match.group(1)) * UNITS[match.group(2)], float(header["DURATION"][0])


# Net name to (T0, T1, TX, TC) for every INSTANCE below the scope, keyed by
# the instance path relative to the scope ("" for the scope itself)
def saif_scopes(saif, scope, path):
    names = [name for name in scope.split("/") if name]
    node = saif
    for name in names:
        children = [child for child in node[1:] if isinstance(child, list) and len(child) > 1
                    and child[0] == "INSTANCE" and unescape(child[1]) == name]
        if len(children) != 1:
            raise Unparsed(f"{path}: no INSTANCE {name} of scope {scope}")
        node = children[0]
    scopes = {}

    def walk(instance, prefix):
        nets = scopes.setdefault(prefix, {})
        for child in instance[2:]:
            if not isinstance(child, list) or not child:
                raise Unparsed(f"{path}: stray word {child} in {prefix or scope}")
            if child[0] == "INSTANCE":
                name = unescape(child[1])
                walk(child, f"{prefix}/{name}" if prefix else name)
            elif child[0] in ("NET", "PORT"):
                for entry in child[1:]:
                    if not isinstance(entry, list) or len(entry) < 2:
                        raise Unparsed(f"{path}: bad entry {entry} in {prefix or scope}")
                    times = {"T0": 0.0, "T1": 0.0, "TX": 0.0, "TC": 0.0}
                    for field in entry[1:]:
                        if not isinstance(field, list) or len(field) != 2:
                            raise Unparsed(f"{path}: bad field {field} of {entry[0]}")
                        times[field[0]] = float(field[1])
                    nets[unescape(entry[0])] = times
            else:
                raise Unparsed(f"{path}: unknown section {child[0]} in {prefix or scope}")

    walk(node, "")
    return scopes


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#]|\S")


def verilog_tokens(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [unescape(token[1:]) if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]


def read_netlist(path, modules):
    tokens = verilog_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: unexpected end")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unparsed(f"{path}: expected {expected}, found {token}")
        return token

    def statement():
        words = []
        while True:
            token = take()
            if token == ";":
                return words
            words.append(token)

    # An expression is a list of bit names, most significant first
    def expression(words, module):
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise Unparsed(f"{path}: concatenation {' '.join(words)}")
            bits = []
            part = []
            depth = 0
            for word in words[1:-1] + [","]:
                if word == "," and depth == 0:
                    bits += expression(part, module)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(word, 0)
                part.append(word)
            return bits
        if len(words) == 1:
            name = words[0]
            if re.fullmatch(r"\d+'.*", name):
                raise Unparsed(f"{path}: constant {name} in {module['name']}")
            if name in module["ranges"]:
                high, low = module["ranges"][name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{words[0]}[{words[2]}]"]
        raise Unparsed(f"{path}: expression {' '.join(words)} in {module['name']}")

    while position < len(tokens):
        take("module")
        module = {"name": take(), "ports": [], "ranges": {}, "instances": []}
        statement()
        while True:
            words = statement() if tokens[position] != "endmodule" else None
            if words is None:
                take("endmodule")
                break
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                names = words[1:]
                span = None
                if names and names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in [word for word in names if word != ","]:
                    if span:
                        module["ranges"][name] = span
                    if kind != "wire":
                        module["ports"].append(name)
            elif kind == "assign":
                raise Unparsed(f"{path}: assign in {module['name']}")
            else:
                if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                    raise Unparsed(f"{path}: statement {' '.join(words[:6])} in {module['name']}")
                connections = []
                body = words[3:-1]
                index = 0
                while index < len(body):
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != "." or body[index + 2] != "(":
                        raise Unparsed(f"{path}: connection of {words[1]} in {module['name']}")
                    pin = body[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    connections.append((pin, expression(body[index + 3:end], module)))
                    index = end + 1
                module["instances"].append((kind, words[1], connections))
        modules[module["name"]] = module
    return modules


# ============================================================================
# Table
# ============================================================================

def tcl_quoted(text):
    return re.sub(r'([\[\]$"\\{}])', r"\\\1", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="idle_activity")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top, such as tb/dut")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--window", default="", help="text of the window for the report")
    parser.add_argument("--min-share", type=float, default=99.0)
    parser.add_argument("--max-unknown", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise Unparsed(f"no module {arguments.top} in the netlists")
        saif = read_saif(arguments.saif)
        timescale, duration = saif_header(saif, arguments.saif)
        scopes = saif_scopes(saif, arguments.scope, arguments.saif)
        seconds = duration * timescale
        expected = arguments.cycles * arguments.period_ps * 1e-12
        if abs(seconds - expected) > 1e-6 * expected:
            raise Unparsed(f"{arguments.saif} lasts {seconds * 1e12:.0f} ps, not {arguments.cycles} cycles "
                           f"of {arguments.period_ps} ps")
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"  cannot run: {error}")
        print(f"CHECK {arguments.name} FAIL none {arguments.min_share}")
        return 2

    rows = []
    counts = {"pins": 0, "absent": 0, "unknown": 0}

    def add(key, scope, net):
        times = scopes.get(scope, {}).get(net)
        if times is None:
            counts["absent"] += 1
            return
        known = times["T0"] + times["T1"]
        if times["TX"] > 0:
            counts["unknown"] += 1
        duty = times["T1"] / known if known > 0 else 0.0
        rows.append((key, times["TC"] / seconds, duty))
        counts["pins"] += 1

    top = modules[arguments.top]
    for port in top["ports"]:
        high, low = top["ranges"].get(port, (None, None))
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(high, low - 1, -1)]
        for bit in bits:
            add(bit, "", bit)

    # Leaf pins, instance and pin joined by a dot and levels by a slash
    def walk(module, prefix):
        for cell, name, connections in module["instances"]:
            if cell in modules:
                walk(modules[cell], f"{prefix}{name}/")
                continue
            for pin, bits in connections:
                if len(bits) == 1:
                    add(f"{prefix}{name}.{pin}", prefix.rstrip("/"), bits[0])
                else:
                    for index, bit in enumerate(bits):
                        add(f"{prefix}{name}.{pin}[{len(bits) - 1 - index}]", prefix.rstrip("/"), bit)

    walk(top, "")

    total = counts["pins"] + counts["absent"]
    share = 100.0 * counts["pins"] / total if total else 0.0
    unknown = 100.0 * counts["unknown"] / counts["pins"] if counts["pins"] else 100.0
    with open(arguments.out, "w") as channel:
        channel.write(f"# Activity of {arguments.saif}, scope {arguments.scope}\n")
        channel.write(f'set "::so::window" "{tcl_quoted(arguments.window)}"\n')
        for key, rate, duty in rows:
            channel.write(f'set "::so::activity({tcl_quoted(key)})" {{{rate:.6g} {duty:.6g}}}\n')
    print(f"  window {seconds * 1e9:.1f} ns, {arguments.window}")
    print(f"  pins {counts['pins']} of {total} on a net of the SAIF ({share:.2f}%)")
    print(f"  pins {counts['unknown']} unknown for part of the window ({unknown:.2f}%)")
    failures = []
    if share < arguments.min_share:
        failures.append(f"only {share:.2f}% of the pins are on a net of the SAIF, below {arguments.min_share}%")
    if unknown > arguments.max_unknown:
        failures.append(f"{unknown:.2f}% of the pins are unknown for part of the window, above {arguments.max_unknown}%")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"CHECK {arguments.name} {'FAIL' if failures else 'PASS'} {share:.2f} {arguments.min_share}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
