"""Operation lists over named values, with the fraction bits of every value."""

from .fixed import mac, recip, rne, sat

# A checked product marks the tile when its quotient, before rounding, lies outside
# [-SLOPE_LIMIT, SLOPE_LIMIT). The pipe's quotient register holds 26 bits, and a larger
# quotient counts as outside too.
SLOPE_LIMIT = 3 << 14


def over_limit(a, b, shift, exponent=0):
    quotient = (a * b) >> max(0, shift - exponent)
    return int(not -SLOPE_LIMIT <= quotient < SLOPE_LIMIT)


def saturates(a, b, c, shift, neg=False, exponent=0):
    """1 when the multiply-add's result leaves 24 bits and is saturated."""
    product = rne(a * b, max(0, shift - exponent))
    return int(sat(c - product if neg else c + product) != (c - product if neg else c + product))


class Frac:
    """Fraction bits of a word: a constant plus multiples of reciprocal exponents."""

    def __init__(self, const=0, terms=None):
        self.const = const
        self.terms = {k: v for k, v in (terms or {}).items() if v}

    def __add__(self, other):
        other = other if isinstance(other, Frac) else Frac(other)
        terms = dict(self.terms)
        for key, value in other.terms.items():
            terms[key] = terms.get(key, 0) + value
        return Frac(self.const + other.const, terms)

    def __neg__(self):
        return Frac(-self.const, {k: -v for k, v in self.terms.items()})

    def __sub__(self, other):
        other = other if isinstance(other, Frac) else Frac(other)
        return self + (-other)

    def __eq__(self, other):
        other = other if isinstance(other, Frac) else Frac(other)
        return self.const == other.const and self.terms == other.terms

    def __repr__(self):
        text = str(self.const)
        for key, value in sorted(self.terms.items()):
            text += f" {'+' if value > 0 else '-'} {abs(value) if abs(value) != 1 else ''}z({key})"
        return text


def exponent(slot):
    return Frac(0, {slot: 1})


class Op:
    def __init__(self, name, kind, a=None, b=None, c=None, neg=False, shift=0, dyn=None,
                 pred=None, frac=None, limit=False, watch=False):
        self.name = name
        self.kind = kind
        self.a = a
        self.b = b
        self.c = c
        self.neg = neg
        self.shift = shift
        self.dyn = dyn
        self.pred = pred
        self.frac = frac
        self.limit = limit
        self.watch = watch
        self.out = None

    def sources(self):
        return [s for s in (self.a, self.b, self.c) if s is not None]

    def slots(self):
        used = []
        if self.dyn:
            used.append(self.dyn)
        if self.pred:
            used.append(self.pred[0])
        return used


class Program:
    """An operation list over named inputs, with the fraction bits of every value."""

    def __init__(self, inputs):
        self.inputs = dict(inputs)
        self.ops = []
        self.by_name = {}
        self.outputs = {}

    def frac(self, name):
        if name in self.inputs:
            return self.inputs[name]
        return self.by_name[name].frac

    def _add(self, op):
        if op.name in self.by_name or op.name in self.inputs:
            raise ValueError(f"duplicate value {op.name}")
        self.ops.append(op)
        self.by_name[op.name] = op
        return op.name

    def recip(self, name, x):
        frac = Frac(46) - exponent(name) - self.frac(x)
        return self._add(Op(name, "rcp", a=x, frac=frac))

    def chain(self, name, terms, frac, start=None, pred=None, exponent_of=None, limit=False,
              watch=False):
        """Sum of products into one value; a term is (a, b, scale_log2, negate[, pred]).

        exponent_of maps a reciprocal to another whose exponent is known to be equal.
        With limit, the last product is checked against SLOPE_LIMIT, and with watch,
        every operation of the chain marks the tile when it saturates, see evaluate.
        """
        frac = frac if isinstance(frac, Frac) else Frac(frac)
        previous = start
        if start is not None and not self.frac(start) == frac:
            raise ValueError(f"{name}: addend {start} has fraction {self.frac(start)}, not {frac}")
        for index, term in enumerate(terms):
            a, b, scale, negate = term[:4]
            term_pred = term[4] if len(term) > 4 else pred
            shift = self.frac(a) + self.frac(b) - frac - Frac(scale)
            for original, replacement in (exponent_of or {}).items():
                if original in shift.terms:
                    shift.terms[replacement] = shift.terms.pop(original)
            dyn = None
            if shift.terms:
                (slot, coef), = shift.terms.items()
                if coef != -1 or len(shift.terms) != 1:
                    raise ValueError(f"{name}: shift {shift} is not a static shift less one exponent")
                dyn = slot
            if not 0 <= shift.const <= 63:
                raise ValueError(f"{name}: shift {shift.const} out of range")
            op_name = name if index == len(terms) - 1 else f"{name}.{index}"
            self._add(Op(op_name, "mac", a=a, b=b, c=previous, neg=negate, shift=shift.const,
                         dyn=dyn, pred=term_pred, frac=frac,
                         limit=limit and index == len(terms) - 1, watch=watch))
            previous = op_name
        return name

    def output(self, index, name):
        self.outputs[index] = name
        self.by_name[name].out = index

    def evaluate(self, values, stats=None, marks=None, saturated=None):
        """Values of every operation; marks, when given, receives the tile's mark.

        saturated, when given, receives the index of every output whose own multiply-add
        saturates, the narrowing that the engine reports in STATUS.H_SAT.
        """
        env = dict(values)
        slots = {}
        mark = 0
        for op in self.ops:
            if op.kind == "rcp":
                result, z, flag = recip(env[op.a])
                slots[op.name] = (z, flag)
                env[op.name] = result
                continue
            a, b = env[op.a], env[op.b]
            c = env[op.c] if op.c is not None else 0
            z = slots[op.dyn][0] if op.dyn else 0
            suppress = False
            if op.pred:
                flag = slots[op.pred[0]][1]
                if not op.pred[1]:
                    flag |= mark
                suppress = flag != (1 if op.pred[1] else 0)
            if op.limit:
                mark |= over_limit(a, b, op.shift, z)
            result = mac(a, b, c, op.shift, op.neg, z, suppress)
            if op.watch and not suppress:
                mark |= saturates(a, b, c, op.shift, op.neg, z)
            if saturated is not None and op.out is not None and not suppress:
                if saturates(a, b, c, op.shift, op.neg, z):
                    saturated.append(op.out)
            if stats is not None:
                record = stats.setdefault(op.name, {"peak": 0, "clamp": 0, "saturate": 0})
                exact = c + (-1 if op.neg else 1) * (a * b) / 2 ** max(0, op.shift - z)
                if not suppress:
                    record["peak"] = max(record["peak"], abs(exact))
                    record["saturate"] += abs(exact) > 2 ** 23
                record["clamp"] += op.dyn is not None and op.shift < z
            env[op.name] = result
        if marks is not None:
            marks.append(mark)
        return env
