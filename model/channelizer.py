# ============================================================================
# channelizer.py
# Bit-accurate model of the polyphase channelizer
# ============================================================================

BRANCHES = 32
STEPS = 3
WORDS = BRANCHES * STEPS
HALF_WORDS = 128
SAMPLE_BITS = 14
COEF_BITS = 16
BRANCH_BITS = 18
SHIFT = 12
NUMBER_MASK = 0xFFFF


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_and_saturate(total):
    """Round half up at 2^-12, then saturate to 18 bits signed."""
    value = (total + (1 << (SHIFT - 1))) >> SHIFT
    high = (1 << (BRANCH_BITS - 1)) - 1
    low = -(1 << (BRANCH_BITS - 1))
    return max(low, min(high, value))


class Channelizer:
    """One call of process_frame is one frame start of the unit."""

    def __init__(self, lanes=4):
        if lanes < 1:
            raise ValueError("lanes must be positive")
        self.lanes = lanes
        self.frames = STEPS * lanes
        self.table = [[0] * HALF_WORDS for _ in range(2)]
        self._active = 0
        self.number = None
        self.history = []
        self.restart()

    # Coefficient table
    def load_word(self, half, address, word):
        if half not in (0, 1) or not 0 <= address < HALF_WORDS:
            raise ValueError("coefficient address out of range")
        self.table[half][address] = word & ((1 << (COEF_BITS * self.lanes)) - 1)

    def swap(self):
        self._active ^= 1

    @property
    def active_half(self):
        return self._active

    def coefficient(self, half, address, lane):
        word = self.table[half][address]
        return _signed(word >> (COEF_BITS * lane), COEF_BITS)

    # Frames
    def restart(self):
        """The next frame is frame 0 of a capture, with no history before it."""
        self.history = []
        self._next_number = 0

    def process_frame(self, samples):
        if len(samples) != BRANCHES:
            raise ValueError("a frame holds 32 samples")
        limit = 1 << (SAMPLE_BITS - 1)
        for sample in samples:
            if not -limit <= sample < limit:
                raise ValueError("sample outside 14 bits")

        # History, newest frame first; frames before the restart read as zero
        self.history.insert(0, [int(sample) for sample in samples])
        del self.history[self.frames:]
        since_restart = self._next_number
        self.number = since_restart & NUMBER_MASK
        self._next_number = since_restart + 1
        fill = since_restart < self.frames

        # Branch sums, lane l taking frame ages 3l, 3l+1, 3l+2
        half = self._active
        branches = []
        for branch in range(BRANCHES):
            total = 0
            for step in range(STEPS):
                address = STEPS * branch + step
                for lane in range(self.lanes):
                    age = STEPS * lane + step
                    if age < len(self.history):
                        sample = self.history[age][branch]
                        total += self.coefficient(half, address, lane) * sample
            branches.append(round_and_saturate(total))
        return branches, fill
