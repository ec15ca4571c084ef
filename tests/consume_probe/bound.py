import re

from join_events import ProbeError

SECTION = "Consumption timing"
TERMS = ["w", "m", "E", "S", "P", "L", "J", "U", "T_count", "T_free"]


# the terms' bounds as the interface specification's section Consumption timing writes them
def read_terms(interface):
    lines = open(interface).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines)
                     if line == SECTION and i + 1 < len(lines) and re.fullmatch(r"~+", lines[i + 1]))
    except StopIteration:
        raise ProbeError("%s: no section %s" % (interface, SECTION))
    body = []
    for line in lines[start + 2:]:
        if re.fullmatch(r"[~=-]+", line) and body and body[-1] and not body[-1].startswith(" "):
            body.pop()
            break
        body.append(line)
    terms = {}
    for index, line in enumerate(body):
        found = re.fullmatch(r"   \* - ``(\w+)``", line)
        if found and index + 1 < len(body):
            bound = re.fullmatch(r"     - ``([^`]+)``", body[index + 1])
            if bound:
                terms[found.group(1)] = bound.group(1)
    missing = [term for term in TERMS if term not in terms]
    if missing:
        raise ProbeError("%s: section %s gives no bound for %s" % (interface, SECTION, ", ".join(missing)))
    return {term: python_expression(term, terms[term]) for term in TERMS}


# "4 + J + 3 U + F (U + P)" as 4 + J + 3 * U + F * (U + P)
def python_expression(term, text):
    if not re.fullmatch(r"[\w +()]+", text):
        raise ProbeError("the bound of %s, '%s', is not a sum of products" % (term, text))
    tokens = re.findall(r"\w+|[+()]", text)
    expression = []
    for token in tokens:
        if expression and (re.fullmatch(r"\w+", token) or token == "(") and \
                (re.fullmatch(r"\w+", expression[-1]) or expression[-1] == ")"):
            expression.append("*")
        expression.append(token)
    return " ".join(expression)


def evaluate(terms, longest_chain, further):
    values = {"D": longest_chain, "F": further}
    for term in TERMS:
        try:
            values[term] = eval(terms[term], {"__builtins__": {}}, dict(values))
        except NameError as error:
            raise ProbeError("the bound of %s uses a term not defined before it: %s" % (term, error))
    return values
