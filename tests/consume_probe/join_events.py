import bisect
import collections
import re


class ProbeError(Exception):
    pass


# the design's state codes, read from its own enums so that the probe follows the RTL
def read_enum(path, type_name, prefix):
    text = open(path).read()
    found = re.search(r"typedef\s+enum\s+logic\s*\[[^\]]*\]\s*\{([^}]*)\}\s*" + type_name + r"\s*;", text)
    if not found:
        raise ProbeError("%s: no enum %s" % (path, type_name))
    names = [name.strip() for name in found.group(1).split(",")]
    if any(not re.fullmatch(prefix + r"\w+", name) for name in names):
        raise ProbeError("%s: enum %s is not a plain list of %s names" % (path, type_name, prefix))
    return [name[len(prefix):] for name in names]


def read_codes(engine_rtl, timer_rtl):
    codes = {
        "engine": read_enum(engine_rtl, "engine_state_t", "ENG_"),
        "kind": read_enum(engine_rtl, "job_kind_t", "JOB_"),
        "phase": read_enum(engine_rtl, "job_phase_t", "PHASE_"),
        "sequencer": read_enum(timer_rtl, "seq_state_t", "SEQ_"),
    }
    needed = {
        "engine": ["RESET", "IDLE", "MICRO_READ", "MICRO_WRITE", "REFILL_READ", "REFILL_CAPTURE", "JOB_READ",
                   "WALK_START", "WALK_CHECK", "END"],
        "kind": ["UNLINK", "EXPIRY", "INSERT", "DELETE", "REFRESH"],
        "phase": ["NONE", "AHEAD", "WAIT"],
        "sequencer": ["IDLE", "EDIT", "UNLINK_FREE", "SWEEP_READ", "STEP_CHECK"],
    }
    for group, names in needed.items():
        for name in names:
            if name not in codes[group]:
                raise ProbeError("the RTL has no %s state %s" % (group, name))
    return codes


class Timeline:
    # records written on change, looked up by cycle
    def __init__(self):
        self.cycles = []
        self.values = []

    def add(self, cycle, value):
        self.cycles.append(cycle)
        self.values.append(value)

    def at(self, cycle):
        index = bisect.bisect_right(self.cycles, cycle) - 1
        return self.values[index] if index >= 0 else None


class RangeMax:
    # largest value of a step function over a cycle range
    def __init__(self, cycles, values):
        self.cycles = cycles
        self.table = [list(values)]
        width = 1
        while 2 * width <= len(values):
            last = self.table[-1]
            self.table.append([max(last[i], last[i + width]) for i in range(len(last) - width)])
            width *= 2

    def query(self, first, last):
        low = max(0, bisect.bisect_right(self.cycles, first) - 1)
        high = bisect.bisect_right(self.cycles, last) - 1
        if high < low:
            return 0
        level = (high - low + 1).bit_length() - 1
        return max(self.table[level][low], self.table[level][high - (1 << level) + 1])


LANE_FIELDS = {"state", "phase", "kind", "context", "micro", "timer_free", "timer_ready", "refill", "grant", "hold"}
TIMER_FIELDS = {"state", "jobs"}
EVENT_FIELDS = {"CLAIM": 4, "CMP": 4, "POST": 3, "SEL": 4, "LINK": 4, "WS": 6, "UEND": 4, "DROP": 4, "MJ": 2,
                "FREE": 3, "PUSH": 4, "POP": 4, "TICK": 1}
EVENT_ORDER = {"CLAIM": 0, "CMP": 1, "POST": 2, "SEL": 3, "WS": 4, "UEND": 5, "PUSH": 6, "POP": 7, "MJ": 8,
               "FREE": 9, "TICK": 10}
FIELD = re.compile(r"(\w+)=([0-9a-f]+)$")
NUMBER = re.compile(r"-?[0-9]+$")
HEX = re.compile(r"[0-9a-f]+$")


def parse_fields(path, number, words, expected):
    fields = {}
    for word in words:
        found = FIELD.match(word)
        if not found:
            raise ProbeError("%s:%d: bad field '%s'" % (path, number, word))
        fields[found.group(1)] = int(found.group(2), 16 if found.group(1) in ("hold", "jobs") else 10)
    if set(fields) != expected:
        raise ProbeError("%s:%d: fields %s, expected %s" % (path, number, sorted(fields), sorted(expected)))
    return fields


def parse(path):
    lanes = [Timeline() for _ in range(4)]
    timer = Timeline()
    events = collections.defaultdict(list)
    end = None
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ProbeError("%s: %s" % (path, error))
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise ProbeError("%s: the last line is not complete" % path)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if end is not None:
            raise ProbeError("%s:%d: a line after END" % (path, number))
        if not words:
            raise ProbeError("%s:%d: empty line" % (path, number))
        tag = words[0]
        if tag == "S":
            if len(words) != 3 + len(LANE_FIELDS) or not all(NUMBER.match(w) for w in words[1:3]) or \
                    not 0 <= int(words[2]) < 4:
                raise ProbeError("%s:%d: bad lane record" % (path, number))
            lanes[int(words[2])].add(int(words[1]), parse_fields(path, number, words[3:], LANE_FIELDS))
        elif tag == "T":
            if len(words) != 2 + len(TIMER_FIELDS) or not NUMBER.match(words[1]):
                raise ProbeError("%s:%d: bad timer record" % (path, number))
            timer.add(int(words[1]), parse_fields(path, number, words[2:], TIMER_FIELDS))
        elif tag == "END":
            if len(words) != 2 or not NUMBER.match(words[1]):
                raise ProbeError("%s:%d: bad END" % (path, number))
            end = int(words[1])
        elif tag in EVENT_FIELDS:
            arguments = words[1:]
            if len(arguments) != EVENT_FIELDS[tag]:
                raise ProbeError("%s:%d: %s with %d fields, expected %d" % (path, number, tag, len(arguments),
                                                                          EVENT_FIELDS[tag]))
            if tag == "SEL":
                good = NUMBER.match(arguments[0]) and arguments[2] in ("U", "X", "C") and NUMBER.match(arguments[3])
            elif tag in ("LINK", "DROP", "CMP"):
                good = all(NUMBER.match(w) for w in arguments[:3]) and HEX.match(arguments[3])
            else:
                good = all(NUMBER.match(w) for w in arguments)
            if not good:
                raise ProbeError("%s:%d: bad %s" % (path, number, tag))
            events[tag].append(arguments)
        else:
            raise ProbeError("%s:%d: unknown record '%s'" % (path, number, tag))
    if end is None:
        raise ProbeError("%s: no END line, the log is cut" % path)
    if not timer.cycles or not all(lane.cycles for lane in lanes):
        raise ProbeError("%s: no state records" % path)
    return lanes, timer, events, end


class Labels:
    def __init__(self, codes):
        self.engine = codes["engine"]
        self.kind = codes["kind"]
        self.sequencer = codes["sequencer"]
        engine = {name: code for code, name in enumerate(codes["engine"])}
        phase = {name: code for code, name in enumerate(codes["phase"])}
        kind = {name: code for code, name in enumerate(codes["kind"])}
        sequencer = {name: code for code, name in enumerate(codes["sequencer"])}
        self.micro_states = set(range(engine["MICRO_READ"], engine["MICRO_WRITE"] + 1))
        self.refill_states = {engine["REFILL_READ"], engine["REFILL_CAPTURE"]}
        self.reset = engine["RESET"]
        self.idle = engine["IDLE"]
        self.job_read = engine["JOB_READ"]
        self.walk_check = engine["WALK_CHECK"]
        self.phase_ahead = phase["AHEAD"]
        self.phase_wait = phase["WAIT"]
        self.unlink = kind["UNLINK"]
        self.edit_states = set(range(sequencer["EDIT"], sequencer["UNLINK_FREE"] + 1))
        self.sweep_states = set(range(sequencer["SWEEP_READ"], sequencer["STEP_CHECK"] + 1))
        self.sequencer_idle = sequencer["IDLE"]

    def job(self, record, context):
        if record["kind"] == self.unlink:
            return "own unlink" if record["context"] == context else "unlink of context %d" % record["context"]
        return self.kind[record["kind"]].lower() + " job"

    def engine_wait(self, record, context):
        state = record["state"]
        if state in self.micro_states:
            return "micro-job"
        if state in self.refill_states:
            return "free-list refill"
        if state != self.idle:
            return self.job(record, context)
        if record["phase"] == self.phase_wait and record["grant"]:
            return self.job(record, context)
        if record["micro"]:
            return "micro-job"
        if record["phase"] == self.phase_ahead:
            return self.job(record, context)
        if record["phase"] == self.phase_wait:
            return self.job(record, context) + " (lock wait)"
        if record["refill"]:
            return "free-list refill"
        if not record["timer_free"]:
            return "wait timer_free (queue full)" if not record["timer_ready"] else \
                "wait timer_free (edit being handed over)"
        return "idle, selectable"

    def sequencer_wait(self, record, edit_lane):
        state = record["state"]
        if state in self.edit_states:
            return "edit of lane %d" % edit_lane
        if state in self.sweep_states:
            return "sweep step"
        if state == self.sequencer_idle:
            return "sequencer idle"
        return self.sequencer[state]


TIMER_REQUEST = {0: "link", 1: "unlink", 2: "move"}
OPCODE = {0: "insert", 1: "delete", 2: "refresh", 3: "invalid"}


def longest_chains(events, resets):
    # the longest chain in the table after each link, drop and core reset
    changes = [(int(p[0]), 1, "LINK", int(p[1]), (int(p[2]), p[3])) for p in events["LINK"]]
    changes += [(int(p[0]), 2, "DROP", int(p[1]), (int(p[2]), p[3])) for p in events["DROP"]]
    changes += [(cycle, 0, "RESET", lane, None) for cycle, lane in resets]
    changes.sort(key=lambda change: (change[0], change[1]))
    length = {}
    chains_of_length = collections.Counter()
    longest = 0
    cycles = [0]
    values = [0]
    for cycle, _, kind, lane, key in changes:
        if kind == "RESET":
            for chain in [chain for chain in length if chain[0] == lane]:
                chains_of_length[length.pop(chain)] -= 1
            longest = max([size for size, count in chains_of_length.items() if count > 0], default=0)
        elif kind == "LINK":
            size = length.get((lane, key), 0)
            if size:
                chains_of_length[size] -= 1
            length[(lane, key)] = size + 1
            chains_of_length[size + 1] += 1
            longest = max(longest, size + 1)
        else:
            size = length.get((lane, key), 0)
            if size == 0:
                raise ProbeError("lane %d: a node leaves chain %s, which has none, at cycle %d" % (lane, key, cycle))
            chains_of_length[size] -= 1
            if size == 1:
                del length[(lane, key)]
            else:
                length[(lane, key)] = size - 1
                chains_of_length[size - 1] += 1
            if size == longest and chains_of_length[size] == 0:
                longest = size - 1
        cycles.append(cycle)
        values.append(longest)
    return RangeMax(cycles, values)


def join(path, codes):
    labels = Labels(codes)
    lanes, timer, events, end = parse(path)
    records = []
    active = {}
    by_node = {}
    errors = []

    ordered = [(int(p[0]), EVENT_ORDER[kind], kind, p) for kind in EVENT_ORDER for p in events[kind]]
    resets = []
    for lane in range(4):
        previous = None
        for cycle, record in zip(lanes[lane].cycles, lanes[lane].values):
            if record["state"] == labels.reset and previous != labels.reset:
                ordered.append((cycle, -1, "RESET", [str(cycle), str(lane)]))
                resets.append((cycle, lane))
            previous = record["state"]
    ordered.sort(key=lambda event: (event[0], event[1]))
    chains = longest_chains(events, resets)

    pops = [(int(p[0]), int(p[1]), int(p[2]), int(p[3])) for p in events["POP"]]
    pop_cycles = [pop[0] for pop in pops]
    ticks = [int(p[0]) for p in events["TICK"]]
    selections = collections.defaultdict(list)
    for p in events["SEL"]:
        selections[int(p[1])].append((int(p[0]), p[2], int(p[3])))
    micro_jobs = collections.defaultdict(list)
    for p in events["MJ"]:
        micro_jobs[int(p[1])].append(int(p[0]))
    claims = collections.defaultdict(list)
    for p in events["CLAIM"]:
        claims[int(p[1])].append(int(p[0]))

    # one record per claim, from the match to the free
    for cycle, _, kind, p in ordered:
        if kind == "RESET":
            for record in list(active.values()) + list(by_node.values()):
                record["reset"] = cycle
            active.clear()
            by_node.clear()
        elif kind == "CLAIM":
            lane, context, node = int(p[1]), int(p[2]), int(p[3])
            if (lane, context) in active:
                errors.append("%s: lane %d context %d claims node %d at %d before its claim of node %d at %d was "
                              "unlinked" % (path, lane, context, node, cycle, active[(lane, context)]["node"],
                                            active[(lane, context)]["match"]))
            record = dict(lane=lane, context=context, node=node, match=cycle, compares=[])
            active[(lane, context)] = record
            records.append(record)
        elif kind == "CMP":
            lane, node = int(p[1]), int(p[2])
            for record in list(active.values()) + list(by_node.values()):
                if record["lane"] == lane and record["node"] == node and cycle > record["match"]:
                    record["compares"].append(cycle)
        elif kind == "POST":
            record = active.get((int(p[1]), int(p[2])))
            if record and "post" not in record:
                record["post"] = cycle
        elif kind == "SEL":
            if p[2] == "U":
                record = active.get((int(p[1]), int(p[3])))
                if record and "post" in record and "select" not in record:
                    record["select"] = cycle
        elif kind == "WS":
            lane, job_kind, context, head = int(p[1]), int(p[2]), int(p[3]), int(p[5])
            if job_kind == labels.unlink:
                record = active.get((lane, context))
                if record and "select" in record and "walk" not in record:
                    record["walk"] = cycle
                    record["head"] = head
        elif kind == "UEND":
            lane, context, target = int(p[1]), int(p[2]), int(p[3])
            record = active.pop((lane, context), None)
            if record:
                record["end"] = cycle
                if target != record["node"]:
                    errors.append("%s: the unlink of lane %d context %d ends on node %d, its claim was node %d"
                                  % (path, lane, context, target, record["node"]))
                by_node[(lane, record["node"])] = record
        elif kind == "PUSH":
            lane, request, node = int(p[1]), int(p[2]), int(p[3])
            record = by_node.get((lane, node))
            if record and TIMER_REQUEST.get(request) == "unlink" and "push" not in record:
                record["push"] = cycle
        elif kind == "POP":
            lane, request, node = int(p[1]), int(p[2]), int(p[3])
            record = by_node.get((lane, node))
            if record and TIMER_REQUEST.get(request) == "unlink" and "push" in record and "pop" not in record:
                record["pop"] = cycle
        elif kind == "FREE":
            record = by_node.pop((int(p[1]), int(p[2])), None)
            if record:
                record["free"] = cycle

    # where the waits went
    for record in records:
        lane, context = record["lane"], record["context"]
        timeline = lanes[lane]
        finish = record.get("free", record.get("reset", end))
        record["longest_chain"] = max(1, chains.query(record["match"], finish))
        if "select" in record:
            later = claims[lane]
            record["consumed_after"] = bisect.bisect_right(later, record["select"]) - \
                bisect.bisect_right(later, record["match"])
            waits = collections.Counter()
            selected = {c: (k, a) for c, k, a in selections[lane] if record["post"] < c < record["select"]}
            for cycle in range(record["post"] + 1, record["select"]):
                if cycle in selected:
                    job, argument = selected[cycle]
                    waits["selection of " + ("unlink of context %d" % argument if job == "U" else
                                             "expiry" if job == "X" else OPCODE[argument])] += 1
                else:
                    waits[labels.engine_wait(timeline.at(cycle), context)] += 1
            record["wait_select"] = dict(waits)
            record["jobs_between"] = [(c, k, a) for c, k, a in selections[lane] if record["post"] < c < record["select"]]
            record["lower_unlinks"] = sum(1 for c, k, a in record["jobs_between"] if k == "U")
            record["micro_jobs_between"] = sum(1 for c in micro_jobs[lane] if record["post"] < c < record["select"])
            state = timeline.at(record["post"] + 1)
            record["at_post"] = "%s %s phase=%d" % (labels.engine[state["state"]], labels.kind[state["kind"]].lower(),
                                                     state["phase"])
        if "walk" in record:
            grant = None
            for cycle in range(record["select"] + 1, record["walk"] + 1):
                state = timeline.at(cycle)
                if state["state"] == labels.job_read and state["kind"] == labels.unlink and state["context"] == context:
                    grant = cycle
                    break
            if grant is None:
                raise ProbeError("%s: no lock grant for the unlink of lane %d context %d selected at %d"
                                 % (path, lane, context, record["select"]))
            record["grant"] = grant
            waits = collections.Counter()
            for cycle in range(record["select"] + 1, grant):
                state = timeline.at(cycle)
                if state["state"] in labels.micro_states or (state["state"] == labels.idle and state["micro"]
                                                             and not state["grant"]):
                    waits["micro-job"] += 1
                elif not state["grant"]:
                    waits["lock wait (readers hold=%x)" % state["hold"]] += 1
                else:
                    waits["granted"] += 1
            record["wait_lock"] = dict(waits)
        if "end" in record and "walk" in record:
            checks = sum(1 for cycle in range(record["walk"], record["end"])
                         if timeline.at(cycle)["state"] == labels.walk_check)
            record["ahead"] = 0 if record["head"] else checks
        if "pop" in record:
            waits = collections.Counter()
            for cycle in range(record["push"] + 1, record["pop"]):
                index = bisect.bisect_right(pop_cycles, cycle) - 1
                waits[labels.sequencer_wait(timer.at(cycle), pops[index][1] if index >= 0 else -1)] += 1
            record["wait_queue"] = dict(waits)
            record["edits_between"] = dict(collections.Counter(
                "lane %d %s" % (edit_lane, TIMER_REQUEST.get(request, "?"))
                for c, edit_lane, request, n in pops if record["push"] < c < record["pop"]))
            record["ticks_between"] = sum(1 for tick in ticks if record["push"] < tick < record["pop"])
        if "free" in record:
            waits = collections.Counter()
            for cycle in range(record["pop"] + 1, record["free"] + 1):
                sequencer = timer.at(cycle)
                if sequencer["jobs"]:
                    job_lane = {1: 0, 2: 1, 4: 2, 8: 3}.get(sequencer["jobs"])
                    if job_lane is None:
                        raise ProbeError("%s: micro-jobs to several lanes at once at %d" % (path, cycle))
                    state = lanes[job_lane].at(cycle)
                    if state["state"] == labels.idle and not (state["phase"] == labels.phase_wait and state["grant"]):
                        waits["micro-job handed over"] += 1
                    else:
                        waits["micro-job to lane %d waits: %s" % (job_lane, labels.engine_wait(state, -1))] += 1
                else:
                    waits["edit " + labels.sequencer[sequencer["state"]]] += 1
            record["edit"] = dict(waits)
    if errors:
        raise ProbeError("\n".join(errors))
    return records, end
