from collections import namedtuple

from hge_model import COMMAND_CLEAR, COMMAND_FLUSH, FORMATS, Histogram

Result = namedtuple("Result", "bank fmt beats words")


class DualModel:
    """Results of hge_dual by epoch, without time.

    Beats are held raw until the command that ends their epoch is reported,
    because E is not visible at the ports. The command's EPOCH_BEATS value then
    gives the ending epoch its first beats, and the rest open the next epoch.
    """

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.core_reset()

    # STATE

    @property
    def fmt(self):
        return self.sets[self.active_set].fmt

    @property
    def formats(self):
        return tuple(copy_set.fmt for copy_set in self.sets)

    @property
    def open_beats(self):
        return len(self.stream)

    # CORE SIDE

    def core_reset(self):
        self.sets = [Histogram(self.lanes), Histogram(self.lanes)]
        self.active_set = 0
        self.stream = []                # accepted beats not yet placed in an epoch
        self.next_bank = 0
        self.results = []               # filled banks not yet taken, oldest first

    def accept(self, bins, weights, ops):
        if not len(bins) == len(weights) == len(ops) == self.lanes:
            raise ValueError(f"a beat has {self.lanes} lanes")
        self.stream.append((list(bins), list(weights), list(ops)))

    def command(self, op, next_fmt, epoch_beats=None):
        if op not in (COMMAND_FLUSH, COMMAND_CLEAR):
            raise ValueError(f"unknown command op {op}")
        if next_fmt not in FORMATS:
            raise ValueError(f"unknown format {next_fmt}")
        if epoch_beats is None:
            epoch_beats = len(self.stream)
        if not 0 <= epoch_beats <= len(self.stream):
            raise ValueError(f"epoch of {epoch_beats} beats, but only {len(self.stream)} accepted")

        # ending epoch
        ending = self.sets[self.active_set]
        ending_fmt = ending.fmt
        for beat in self.stream[:epoch_beats]:
            ending.apply_beat(*beat)

        # epoch edge
        self.active_set ^= 1
        self.sets[self.active_set].clear(next_fmt)
        self.stream = self.stream[epoch_beats:]

        # The ending set keeps its own format through the sweep. Merging in
        # next_fmt would add INT32 copies as FP32 words or the other way round.
        if op == COMMAND_CLEAR:
            ending.clear(ending_fmt)
            return None
        words = ending.flush(ending_fmt)
        self.results.append(Result(self.next_bank, ending_fmt, epoch_beats, words))
        self.next_bank ^= 1
        return words

    # RESULT STREAM

    def take(self):
        if not self.results:
            return None
        return self.results.pop(0)

