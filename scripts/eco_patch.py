import re


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_patch(path):
    """Spares used, pins moved and nets added by an ECO patch file, with names unescaped."""
    uses = {}
    reconnects = []
    nets = {}
    new_names = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            kind = words[0]

            if kind == "use" and len(words) >= 4:
                spare, function = plain(words[1]), words[2]
                rest = words[3:]
                new_name = None
                if rest[0] == "as":
                    if len(rest) < 3:
                        raise PatchError(f"{where}: 'as' without a name and pins")
                    new_name = plain(rest[1])
                    rest = rest[2:]
                if not re.fullmatch(r"[a-z][a-z0-9_]*", function):
                    raise PatchError(f"{where}: '{function}' is no function word")
                pins = {}
                for word in rest:
                    match = re.fullmatch(r"(\w+)=(\S+)", word)
                    if not match:
                        raise PatchError(f"{where}: '{word}' is no PIN=NET pair")
                    pin, net = match.groups()
                    if pin in pins:
                        raise PatchError(f"{where}: pin {pin} is given twice")
                    pins[pin] = None if net == "-" else plain(net)
                if spare in uses:
                    raise PatchError(f"{where}: {spare} is used on line {uses[spare]['line']} already")
                if new_name is not None:
                    if new_name in new_names:
                        raise PatchError(f"{where}: {new_name} is given on line {new_names[new_name]} already")
                    new_names[new_name] = number
                uses[spare] = {"function": function, "new_name": new_name, "pins": pins, "line": number}
            elif kind == "reconnect" and len(words) == 4:
                reconnects.append({"instance": plain(words[1]), "pin": words[2], "net": plain(words[3]),
                                   "line": number})
            elif kind == "net" and len(words) == 2:
                name = plain(words[1])
                if name in nets:
                    raise PatchError(f"{where}: net {name} is added on line {nets[name]} already")
                nets[name] = number
            else:
                raise PatchError(f"{where}: unparsed line: {line.strip()}")
    if not uses:
        raise PatchError(f"{path} uses no spare")
    return {"uses": uses, "reconnects": reconnects, "nets": nets}
