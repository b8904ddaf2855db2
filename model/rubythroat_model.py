#!/usr/bin/env python3
import os
import re
import sys

NEURONS = 256
HEAP_ENTRIES = 7
EGRESS_CREDITS = 4
STEP_SPACING = 8
ARBITER_MARGIN = 12

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPO, "tests", "cases")

# PROGRAM OPCODES
OP_END = 0x00
OP_WAIT = 0x01
OP_STROBE = 0x02
OP_SPIKE = 0x03
OP_SPIKE_NB = 0x04
OP_READY = 0x05
OP_WAIT_READY = 0x06
OP_CHECK_REG = 0x07
OP_WRITE_REG = 0x08

REG_STATUS = 0x800
REG_DROPPED = 0x801
REG_CLAMPED = 0x802


# STAMP ARITHMETIC

def age(timestep, stamp):
    return (timestep - (stamp >> 8)) & 0xFF


def is_due(timestep, stamp):
    return 1 <= age(timestep, stamp) <= 127


def is_late(timestep, stamp):
    return 2 <= age(timestep, stamp) <= 127


def is_stale(timestep, stamp):
    return 33 <= age(timestep, stamp) <= 127


def earlier(a, b):
    return (((a - b) & 0xFFFF) >> 15) == 1


def clamp_source(timestep, stamp):
    if 113 <= age(timestep, stamp) <= 239:
        return ((timestep - 112) & 0xFF) << 8
    return stamp


def clamp_partial(timestep, stamp):
    if 49 <= age(timestep, stamp) <= 127:
        return ((timestep - 48) & 0xFF) << 8
    return stamp


def clamp_arrival(timestep, stamp):
    if 33 <= age(timestep, stamp) <= 127:
        return ((timestep - 32) & 0xFF) << 8, True
    return stamp, False


def synapse_fields(word):
    neuron = (word >> 24) & 0xFF
    compartment = (word >> 22) & 0x3
    weight = (word >> 10) & 0xFFF
    delay = word & 0x3FF
    return neuron, compartment, weight, delay


def synapse_word(neuron, compartment, weight, delay):
    return ((neuron & 0xFF) << 24) | ((compartment & 3) << 22) | ((weight & 0xFFF) << 10) | (delay & 0x3FF)


def event_word(neuron, compartment, weight, stamp, late, last):
    return ((neuron & 0xFF) << 32) | ((compartment & 3) << 30) | ((weight & 0xFFF) << 18) \
        | ((stamp & 0xFFFF) << 2) | ((late & 1) << 1) | (last & 1)


# CYCLE MODEL

class Engine:

    def __init__(self, synapse, dendrite, parity=0, timestep_delay=0):
        self.synapse = synapse
        self.dendrite = dendrite
        self.parity = parity
        self.timestep_delay = timestep_delay
        self.edge_index = 0

        # timestep unit
        self.pin_pipe = [(0, 0)] * (1 + timestep_delay)
        self.target = 0
        self.timestep = 0
        self.timestep_valid = False
        self.step_timer = 0
        self.stale_registered = False

        # front end
        self.spike_ready = False
        self.ingress = []
        self.expander = None
        self.entries = []
        self.spike_count = 0

        # heap engine
        self.heap = [[] for _ in range(NEURONS)]
        self.count = [0] * NEURONS
        self.cache_history = {}
        self.due_registered = set()
        self.pointer = 0
        self.extracts = []
        self.in_flight = 0
        self.egress = []
        self.picks = []
        self.pending_loads = []

        # status
        self.dropped = 0
        self.clamped = 0
        self.events = []
        self.inserts = []
        self.timestep_changes = []

    def insert_edge(self, edge):
        return (edge + self.parity) % 2 == 0

    def cache_root(self, neuron, edge):
        best = None
        for entry in self.heap[neuron]:
            if entry["insert"] + 2 > edge:
                continue
            if entry["removed"] is not None and entry["removed"] <= edge:
                continue
            if best is None or earlier(entry["stamp"], best):
                best = entry["stamp"]
        return best

    def status(self):
        lag = 1 if self.timestep != self.target else 0
        return (self.target << 16) | (self.timestep << 8) | ((1 if self.stale_registered else 0) << 2) \
            | (lag << 1) | (1 if self.timestep_valid else 0)

    def outputs(self):
        head = self.egress[0] if self.egress else None
        return {"spike_ready": self.spike_ready, "event_valid": head is not None, "event": head}

    def edge(self, inputs):
        c = self.edge_index
        timestep = self.timestep
        timestep_valid = self.timestep_valid
        for neuron in range(NEURONS):
            if self.heap[neuron]:
                self.heap[neuron] = [e for e in self.heap[neuron] if e["removed"] is None or e["removed"] > c - 4]
        live = [n for n in range(NEURONS) if self.heap[n]]

        # EGRESS DEPARTURE
        if self.egress and inputs["event_ready"]:
            event = self.egress.pop(0)
            event["depart"] = c

        # SPIKE ACCEPTANCE
        if inputs["spike_valid"] and self.spike_ready:
            self.ingress.append({"axon": inputs["spike_axon"], "stamp": inputs["spike_stamp"],
                                 "accept": c, "sequence": self.spike_count})
            self.spike_count += 1

        # EXTRACT STAGE 0 RESULT
        for op in [op for op in self.extracts if op["issue"] + 2 == c]:
            self.extracts.remove(op)
            neuron = op["neuron"]
            root = self.cache_root(neuron, c - 1)
            if root is None or not (timestep_valid and is_due(timestep, root)):
                self.in_flight -= 1
                continue
            candidates = [e for e in self.heap[neuron] if e["insert"] < op["issue"] and e["removed"] is None]
            best = None
            for entry in candidates:
                if best is None or earlier(entry["stamp"], best["stamp"]):
                    best = entry
            best["removed"] = c
            self.count[neuron] -= 1
            last = 1 if len(candidates) == 1 else 0
            late = 1 if is_late(timestep, best["stamp"]) else 0
            op["event"] = {"neuron": neuron, "compartment": best["compartment"], "weight": best["weight"],
                           "stamp": best["stamp"], "late": late, "last": last, "id": best["id"],
                           "issue": op["issue"], "load": c + 1, "depart": None, "contenders": op["contenders"]}
            op["load"] = c + 1
            self.pending_loads.append(op)

        # EGRESS LOAD
        for op in [op for op in self.pending_loads if op["load"] == c]:
            self.pending_loads.remove(op)
            self.in_flight -= 1
            self.egress.append(op["event"])
            self.events.append(op["event"])

        # HEAP INSERT
        if self.entries and self.entries[0]["insert"] == c:
            entry = self.entries[0]
            neuron = entry["neuron"]
            if neuron >= NEURONS:
                self.entries.pop(0)
                self.dropped = min(self.dropped + 1, 0xFFFF)
            elif self.count[neuron] < HEAP_ENTRIES:
                self.entries.pop(0)
                self.count[neuron] += 1
                record = {"stamp": entry["arrival"], "weight": entry["weight"], "compartment": entry["compartment"],
                          "insert": c, "removed": None, "id": entry["id"]}
                self.heap[neuron].append(record)
                self.inserts.append((c, neuron, entry["id"], entry["arrival"]))
                if entry["clamped"]:
                    self.clamped = min(self.clamped + 1, 0xFFFF)
            else:
                for waiting in self.entries:
                    waiting["insert"] += 2
                    waiting["arrival_at"] += 2 if waiting["arrival_at"] > c else 0
                    waiting["partial_at"] += 2 if waiting["partial_at"] > c else 0
                if self.expander is not None:
                    self.expander["next_read"] += 2

        # FRONT-END PIPELINE
        for entry in self.entries:
            if entry["arrival_at"] < c:
                entry["arrival"], clamped = clamp_arrival(timestep, entry["arrival"])
                entry["clamped"] = entry["clamped"] or clamped
            elif entry["arrival_at"] == c:
                dendritic = self.dendrite.get((entry["neuron"] << 2) | entry["compartment"], 0)
                value = (entry["partial"] + (dendritic << 4)) & 0xFFFF
                entry["arrival"], entry["clamped"] = clamp_arrival(timestep, value)
            elif entry["partial_at"] < c:
                entry["partial"] = clamp_partial(timestep, entry["partial"])
            elif entry["partial_at"] == c:
                value = (entry["source"] + (entry["delay"] << 4)) & 0xFFFF
                entry["partial"] = clamp_partial(timestep, value)
            elif entry["read_at"] < c:
                entry["source"] = clamp_source(timestep, entry["source"])

        for spike in self.ingress:
            spike["stamp"] = clamp_source(timestep, spike["stamp"])
        if self.expander is not None:
            self.expander["stamp"] = clamp_source(timestep, self.expander["stamp"])

        # EXPANSION READS
        if self.expander is None and self.ingress and self.ingress[0]["accept"] < c \
                and self.insert_edge(c + 5):
            spike = self.ingress.pop(0)
            self.expander = {"axon": spike["axon"], "stamp": spike["stamp"], "k": 0, "next_read": c,
                             "sequence": spike["sequence"]}
        if self.expander is not None and self.expander["next_read"] == c:
            k = self.expander["k"]
            word = self.synapse.get((self.expander["axon"] << 3) | k, 0)
            neuron, compartment, weight, delay = synapse_fields(word)
            self.entries.append({"neuron": neuron, "compartment": compartment, "weight": weight, "delay": delay,
                                 "source": self.expander["stamp"], "read_at": c, "partial_at": c + 2,
                                 "arrival_at": c + 4, "insert": c + 5, "partial": 0, "arrival": 0,
                                 "clamped": False, "id": (self.expander["sequence"], k)})
            if k == 7:
                self.expander = None
            else:
                self.expander["k"] = k + 1
                self.expander["next_read"] = c + 2

        # EXTRACT ISSUE AND PICK
        for op in [op for op in self.picks if op["pick"] + 1 == c]:
            self.picks.remove(op)
            op["issue"] = c
            self.extracts.append(op)

        if self.insert_edge(c) and timestep_valid and self.in_flight + len(self.egress) < EGRESS_CREDITS:
            due = sorted(self.due_registered)
            if due:
                chosen = None
                for neuron in due:
                    if neuron >= self.pointer:
                        chosen = neuron
                        break
                if chosen is None:
                    chosen = due[0]
                self.pointer = chosen + 1
                self.in_flight += 1
                self.picks.append({"neuron": chosen, "pick": c, "contenders": len(due)})

        # DUE VECTOR AND STALE FLAG
        due = set()
        stale = False
        for neuron in live:
            root = self.cache_root(neuron, c - 1)
            if root is None or not timestep_valid:
                continue
            if is_due(timestep, root):
                due.add(neuron)
            if is_stale(timestep, root):
                stale = True
        self.due_registered = due
        stale_previous = self.stale_registered
        self.stale_registered = stale

        # TIMESTEP
        strobe, count = self.pin_pipe[0]
        self.pin_pipe = self.pin_pipe[1:] + [(inputs["ts_strobe"], inputs["ts_count"])]
        stepped = False
        if timestep_valid and self.timestep != self.target and not stale_previous \
                and self.step_timer + 1 >= STEP_SPACING:
            self.timestep = (self.timestep + 1) & 0xFF
            stepped = True
        if strobe:
            self.target = count
            if not timestep_valid:
                self.timestep = count
                self.timestep_valid = True
                stepped = True
        self.step_timer = 0 if stepped else min(self.step_timer + 1, 255)
        if stepped:
            self.timestep_changes.append((c, self.timestep))

        # INGRESS READY
        lag = (self.target - self.timestep) & 0xFF
        self.spike_ready = self.timestep_valid and lag < 2 and len(self.ingress) < 2

        self.edge_index += 1



# PROGRAM DRIVER

class Driver:

    def __init__(self, program, engine=None):
        self.program = program
        self.engine = engine
        self.checks = {}
        self.pc = 0
        self.wait_left = 0
        self.spike_queue = []
        self.waiting_spike = False
        self.ready_wait = 0
        self.ready_level = 1
        self.done = False
        self.inputs = {"spike_valid": 0, "spike_axon": 0, "spike_stamp": 0, "event_ready": 1,
                       "ts_strobe": 0, "ts_count": 0}
        self.ts_count = 0

    def step(self, accepted, outputs):
        if accepted:
            self.spike_queue.pop(0)
        strobe = 0
        while not self.done:
            op, a, b = self.program[self.pc]
            if op == OP_END:
                self.done = True
                break
            if op == OP_WAIT:
                if self.wait_left == 0:
                    self.wait_left = a
                self.wait_left -= 1
                if self.wait_left == 0:
                    self.pc += 1
                break
            if op == OP_STROBE:
                strobe = 1
                self.ts_count = b & 0xFF
                self.pc += 1
                break
            if op == OP_SPIKE:
                if not self.waiting_spike:
                    self.spike_queue.append((a, b))
                    self.waiting_spike = True
                    break
                if self.spike_queue:
                    break
                self.waiting_spike = False
                self.pc += 1
                continue
            if op == OP_SPIKE_NB:
                self.spike_queue.append((a, b))
                self.pc += 1
                continue
            if op == OP_READY:
                self.ready_level = b & 1
                self.pc += 1
                continue
            if op == OP_WAIT_READY:
                if outputs["spike_ready"]:
                    self.ready_wait = 0
                    self.pc += 1
                    continue
                self.ready_wait += 1
                if self.ready_wait > a:
                    raise RuntimeError("spike_ready did not return within %d cycles" % a)
                break
            if op == OP_CHECK_REG:
                if b == "status" and self.engine is not None:
                    self.checks[self.pc] = self.engine.status()
                self.pc += 1
                continue
            if op == OP_WRITE_REG:
                self.pc += 1
                continue
            raise RuntimeError("unknown opcode %d" % op)
        self.inputs = {"spike_valid": 1 if self.spike_queue else 0,
                       "spike_axon": self.spike_queue[0][0] if self.spike_queue else 0,
                       "spike_stamp": self.spike_queue[0][1] if self.spike_queue else 0,
                       "event_ready": self.ready_level, "ts_strobe": strobe, "ts_count": self.ts_count}


def run_program(program, synapse, dendrite, parity, timestep_delay, drain=4000):
    engine = Engine(synapse, dendrite, parity, timestep_delay)
    driver = Driver(program, engine)
    extra = 0
    accepts = []
    while extra < drain:
        inputs = driver.inputs
        outputs = engine.outputs()
        accepted = bool(inputs["spike_valid"] and outputs["spike_ready"])
        if accepted:
            accepts.append(engine.edge_index)
        engine.edge(inputs)
        driver.step(accepted, outputs)
        if driver.done:
            extra += 1
        if engine.edge_index > 2000000:
            raise RuntimeError("program does not end")
    engine.checks = driver.checks
    return engine, accepts


# CASE FILES

def parse_stamp(text):
    text = text.strip()
    if text.lower().startswith("0x"):
        return int(text, 16) & 0xFFFF
    value = float(text)
    return int(round(value * 256)) & 0xFFFF


def expand_lines(lines, variables):
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and words[0] in ("repeat", "set"):
            words = substitute(line, variables).split()
        if words and words[0] == "repeat":
            name, first, stop = words[1], evaluate(words[2], variables), evaluate(words[3], variables)
            depth = 1
            body = []
            index += 1
            while depth:
                inner = lines[index].split()
                if inner and inner[0] == "repeat":
                    depth += 1
                elif inner and inner[0] == "end":
                    depth -= 1
                    if depth == 0:
                        break
                body.append(lines[index])
                index += 1
            for value in range(first, stop):
                scope = dict(variables)
                scope[name] = value
                out.extend(expand_lines(body, scope))
            index += 1
            continue
        if words and words[0] == "set":
            variables[words[1]] = evaluate(" ".join(words[2:]), variables)
            index += 1
            continue
        out.append(substitute(line, variables))
        index += 1
    return out


def substitute(line, variables):
    return re.sub(r"\{([^}]*)\}", lambda m: str(eval(m.group(1), {}, dict(variables))), line)


def evaluate(text, variables):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return int(eval(text, {}, dict(variables)))


def read_case(name):
    path = os.path.join(CASE_DIR, name + ".case")
    with open(path) as handle:
        raw = [line.split("#")[0].rstrip() for line in handle]
    lines = expand_lines([line for line in raw if line.strip()], {})
    synapse = {}
    dendrite = {}
    writes = []
    program = []
    for line in lines:
        words = line.split()
        command = words[0]
        if command == "syn":
            axon, k, neuron, compartment, weight, delay = [int(w, 0) for w in words[1:7]]
            word = synapse_word(neuron, compartment, weight, delay)
            synapse[(axon << 3) | k] = word
            writes.append((OP_WRITE_REG, (axon << 3) | k, word))
        elif command == "dend":
            neuron, compartment, delay = [int(w, 0) for w in words[1:4]]
            dendrite[(neuron << 2) | compartment] = delay & 0xFF
            writes.append((OP_WRITE_REG, 0x400 | (neuron << 2) | compartment, delay & 0xFF))
        elif command == "strobe":
            program.append((OP_STROBE, 0, int(words[1], 0) & 0xFF))
        elif command == "wait":
            if int(words[1], 0) > 0:
                program.append((OP_WAIT, int(words[1], 0), 0))
        elif command == "spike":
            program.append((OP_SPIKE, int(words[1], 0), parse_stamp(words[2])))
        elif command == "spike_nb":
            program.append((OP_SPIKE_NB, int(words[1], 0), parse_stamp(words[2])))
        elif command == "ready":
            program.append((OP_READY, 0, int(words[1], 0)))
        elif command == "wait_ready":
            program.append((OP_WAIT_READY, int(words[1], 0), 0))
        elif command == "check_reg":
            program.append((OP_CHECK_REG, int(words[1], 0), words[2]))
        else:
            raise RuntimeError("%s: unknown command %s" % (name, command))
    program.append((OP_END, 0, 0))
    return synapse, dendrite, writes, program


VARIANTS = [(0, 0), (1, 0), (0, 1), (1, 1)]


def merge_variants(runs):
    # The specification leaves the insert edge parity and the timestep path open by a
    # cycle, so the case runs under each variant. A flag that differs is left free,
    # and events are grouped until every variant agrees on the order of a prefix.
    reference = runs[0][0].events
    per_variant = []
    for engine, _ in runs:
        by_neuron = {}
        for event in engine.events:
            by_neuron.setdefault(event["neuron"], []).append(event)
        per_variant.append(by_neuron)
    ids = sorted((e["id"] for e in reference))
    for engine, _ in runs[1:]:
        if sorted(e["id"] for e in engine.events) != ids:
            raise RuntimeError("variants disagree on the set of events")
    # The arbiter's order among several due neurons is free, so an extract with rivals
    # may move by a few slots. Its flags are left free near a T step or an insert of
    # its neuron, and it is grouped with an earlier-stamped entry inserted near it.
    engine = runs[0][0]
    inserts = {}
    for edge, neuron, identity, _ in engine.inserts:
        inserts.setdefault(neuron, []).append((edge, identity))
    insert_edge = {identity: edge for edge, _, identity, _ in engine.inserts}

    def near(edges, edge):
        return any(abs(other - edge) <= ARBITER_MARGIN for other in edges)

    expected = []
    for neuron in sorted(per_variant[0]):
        sequences = [variant[neuron] for variant in per_variant]
        first = sequences[0]
        by_id = [{e["id"]: e for e in sequence} for sequence in sequences]
        bound = [0] * len(first)
        for i, event in enumerate(first):
            bound[i] = i
            if event["contenders"] <= 1:
                continue
            for j in range(i + 1, len(first)):
                if earlier(first[j]["stamp"], event["stamp"]) \
                        and abs(insert_edge[first[j]["id"]] - event["issue"]) <= ARBITER_MARGIN:
                    bound[i] = j
        reach = 0
        group = 0
        members = []
        for position, event in enumerate(first):
            members.append(event)
            reach = max(reach, bound[position])
            prefix = [set(e["id"] for e in sequence[:position + 1]) for sequence in sequences]
            same_prefix = all(p == prefix[0] for p in prefix)
            suffix_stamps = set(e["stamp"] for e in first[position + 1:])
            tie = any(m["stamp"] in suffix_stamps for m in members)
            if same_prefix and not tie and reach <= position:
                for member in members:
                    variants = [table[member["id"]] for table in by_id]
                    if len(set(v["stamp"] for v in variants)) != 1:
                        raise RuntimeError("variants disagree on the stamp of %s" % (member["id"],))
                    late_free = len(set(v["late"] for v in variants)) != 1
                    last_free = len(set(v["last"] for v in variants)) != 1
                    if member["contenders"] > 1:
                        late_free = late_free or near([edge for edge, value in engine.timestep_changes
                                                       if age(value, member["stamp"]) == 2], member["issue"])
                        last_free = last_free or near([edge for edge, identity in inserts.get(neuron, [])
                                                       if identity != member["id"]], member["issue"])
                    expected.append((group, late_free, last_free, member))
                group += 1
                members = []
        if members:
            raise RuntimeError("neuron %d: variants never agree on the order" % neuron)
    return expected


def expect_word(group, late_free, last_free, event):
    data = event_word(event["neuron"], event["compartment"], event["weight"], event["stamp"],
                      event["late"], event["last"])
    return (2 << 62) | ((group & 0xFFFF) << 44) | ((1 if late_free else 0) << 43) \
        | ((1 if last_free else 0) << 42) | data


def generate(name):
    synapse, dendrite, writes, program = read_case(name)
    runs = [run_program(program, synapse, dendrite, parity, delay) for parity, delay in VARIANTS]
    clamped = set(engine.clamped for engine, _ in runs)
    dropped = set(engine.dropped for engine, _ in runs)
    if len(clamped) != 1 or len(dropped) != 1:
        raise RuntimeError("variants disagree on CLAMPED or DROPPED")
    resolved = []
    for pc, (op, a, b) in enumerate(program):
        if op == OP_CHECK_REG:
            if b == "status":
                values = set(engine.checks[pc] for engine, _ in runs)
                if len(values) != 1:
                    raise RuntimeError("variants disagree on STATUS")
                b = values.pop()
            elif b == "clamped":
                b = clamped.pop() if len(clamped) == 1 else 0
                clamped = {b}
            elif b == "dropped":
                b = next(iter(dropped))
            else:
                b = int(b, 0)
        resolved.append((op, a, b))
    expected = merge_variants(runs)
    header = "// generated by python3 model/rubythroat_model.py %s\n" % name
    with open(os.path.join(CASE_DIR, name + ".prog.hex"), "w") as handle:
        handle.write(header)
        for op, a, b in writes + resolved:
            handle.write("%016x\n" % ((op << 56) | ((a & 0xFFFFFF) << 32) | (b & 0xFFFFFFFF)))
    with open(os.path.join(CASE_DIR, name + ".expect.hex"), "w") as handle:
        handle.write(header)
        handle.write("%016x\n" % len(expected))
        for group, late_free, last_free, event in expected:
            handle.write("%016x\n" % expect_word(group, late_free, last_free, event))
    engine = runs[0][0]
    groups = len(set((event["neuron"], group) for group, _, _, event in expected))
    neurons = len(set(event["neuron"] for _, _, _, event in expected))
    free = sum(1 for _, late_free, last_free, _ in expected if late_free or last_free)
    print("%s: %d events in %d groups over %d neurons, %d with a free flag, %d clamped, %d cycles"
          % (name, len(expected), groups, neurons, free, engine.clamped, engine.edge_index))
    return expected


# LATENCY FIGURES

def latency_figures():
    synapse = {}
    dendrite = {}
    for k in range(8):
        synapse[k] = synapse_word(16 + k, 0, 100 + k, 0)
        synapse[8 + k] = synapse_word(40, 0, 200 + k, 16 if k < 7 else 0)
    synapse[15] = synapse_word(41, 0, 207, 0)
    results = {}
    for parity in (0, 1):
        program = [(OP_STROBE, 0, 20), (OP_WAIT, 20, 0), (OP_SPIKE, 0, parse_stamp("18.0")),
                   (OP_WAIT, 60, 0), (OP_END, 0, 0)]
        engine, accepts = run_program(program, synapse, dendrite, parity, 0, drain=200)
        accept = accepts[0]
        insert = min(c for c, _, identity, _ in engine.inserts if identity == (0, 0))
        first = min(e["load"] for e in engine.events if e["id"] == (0, 0))
        issue = min(e["issue"] for e in engine.events if e["id"] == (0, 0))
        results[parity] = {"ingress": insert - accept, "extract": first - (issue - 1),
                           "end_to_end": first + 1 - accept}
    program = [(OP_STROBE, 0, 20), (OP_WAIT, 20, 0), (OP_SPIKE, 1, parse_stamp("20.0")),
               (OP_WAIT, 40, 0), (OP_STROBE, 0, 21), (OP_WAIT, 9, 0), (OP_STROBE, 0, 22),
               (OP_WAIT, 80, 0), (OP_END, 0, 0)]
    engine, _ = run_program(program, synapse, dendrite, 0, 0, drain=200)
    departures = sorted(e["depart"] for e in engine.events if e["neuron"] == 40)
    slot = max(b - a for a, b in zip(departures, departures[1:]))
    ingress = max(r["ingress"] for r in results.values())
    extract = max(r["extract"] for r in results.values())
    low = min(r["end_to_end"] for r in results.values())
    high = max(r["end_to_end"] for r in results.values())
    return {"ingress_latency": ingress, "extract_latency": extract, "heap_slot": slot,
            "end_to_end_min": low, "end_to_end_max": high}


def write_figures():
    figures = latency_figures()
    with open(os.path.join(CASE_DIR, "latency.figures.hex"), "w") as handle:
        handle.write("// generated by python3 model/rubythroat_model.py latency\n")
        for key in ("ingress_latency", "extract_latency", "heap_slot", "end_to_end_min", "end_to_end_max"):
            handle.write("%08x // %s\n" % (figures[key], key))
    print("latency figures: " + ", ".join("%s %d" % item for item in figures.items()))


USAGE = """usage: python3 model/rubythroat_model.py [--print] CASE [CASE ...]
       python3 model/rubythroat_model.py all

Runs tests/cases/CASE.case and writes CASE.prog.hex, the program that the testbench
executes, and CASE.expect.hex, the events that must leave. The case latency also
writes latency.figures.hex. --print lists the expected events."""


def print_expected(name, expected):
    for group, late_free, last_free, event in expected:
        print("%s neuron %3d group %3d compartment %d weight %03x stamp %3d.%03d late %s last %s"
              % (name, event["neuron"], group, event["compartment"], event["weight"], event["stamp"] >> 8,
                 (event["stamp"] & 0xFF) * 1000 // 256, "x" if late_free else event["late"],
                 "x" if last_free else event["last"]))


def main(argv):
    show = "--print" in argv
    names = [arg for arg in argv[1:] if arg != "--print"]
    if not names:
        print(USAGE)
        return 1
    if names == ["all"]:
        names = sorted(f[:-5] for f in os.listdir(CASE_DIR) if f.endswith(".case"))
    for name in names:
        if name == "latency":
            write_figures()
        if os.path.exists(os.path.join(CASE_DIR, name + ".case")):
            expected = generate(name)
            if show:
                print_expected(name, expected)
        elif name != "latency":
            print("no case %s" % name)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
