# ============================================================================
# edh_model.py : bit-exact model of one halftoning lane
# ============================================================================

INKS = ("K", "C", "M", "Y")
MAX_COLUMNS = 1536
THRESHOLD_ROWS = (1, 8, 16, 16)

RESET_THRESHOLDS = (43, 128, 213)
RESET_VOLUMES = (85, 170, 255)
RESET_INK_LIMIT = 1023

# ============================================================================
# Register map
# ============================================================================

OFFSET_THRESH_K = 0x00
OFFSET_THRESH_C = 0x08
OFFSET_THRESH_M = 0x10
OFFSET_THRESH_Y = 0x20
OFFSET_VOLUME = 0x30
OFFSET_INK_LIMIT = 0x34
OFFSET_LATE_CHANGE = 0x35
OFFSET_STATUS = 0x36

THRESHOLD_BASE = (OFFSET_THRESH_K, OFFSET_THRESH_C, OFFSET_THRESH_M, OFFSET_THRESH_Y)


def threshold_offset(ink, row):
    return THRESHOLD_BASE[ink] + row


def register_offsets():
    offsets = []
    for ink in range(4):
        offsets += [threshold_offset(ink, row) for row in range(THRESHOLD_ROWS[ink])]
    offsets += [OFFSET_VOLUME + ink for ink in range(4)]
    offsets += [OFFSET_INK_LIMIT, OFFSET_LATE_CHANGE, OFFSET_STATUS]
    return offsets


# ============================================================================
# Arithmetic
# ============================================================================

def share(n, error):
    return (n * error) >> 4


def share_below(error):
    return error - share(7, error) - share(3, error) - share(1, error)


def saturate(value):
    return max(-512, min(511, value))


def pre_sum(pixel, above_left, above, above_right):
    return pixel + share(3, above_right) + share_below(above) + share(1, above_left)


def row_index(coverage):
    return min(coverage >> 5, 15)


def choose_level(value, row, volumes, coverage, ink_limit, level_cap=3):
    reached = sum(1 for threshold in row if value >= threshold)
    reached = min(reached, level_cap)
    level = reached
    while level > 0 and coverage + volumes[level] > ink_limit:
        level -= 1
    return level, saturate(value - volumes[level])


# ============================================================================
# Lane
# ============================================================================

class Lane:

    def __init__(self):
        self.reset()

    def reset(self):
        self.thresholds = [[list(RESET_THRESHOLDS) for _ in range(rows)] for rows in THRESHOLD_ROWS]
        self.volumes = [[0] + list(RESET_VOLUMES) for _ in range(4)]
        self.ink_limit = RESET_INK_LIMIT
        self.overlong = False
        self.late_enable = False
        self.late_level = 0
        self.above = [[0] * MAX_COLUMNS for _ in range(4)]
        self.above_length = 0
        self.current = [[0] * MAX_COLUMNS for _ in range(4)]
        self.column = 0
        self.carry = [0, 0, 0, 0]
        self.page_pending = True

    # Registers
    # ------------------------------------------------------------------------

    def write(self, offset, data):
        """Apply a register write; False where the offset is not in the map."""
        for ink in range(4):
            base = THRESHOLD_BASE[ink]
            if base <= offset < base + THRESHOLD_ROWS[ink]:
                self.thresholds[ink][offset - base] = [(data >> (8 * k)) & 0xFF for k in range(3)]
                return True
        if OFFSET_VOLUME <= offset < OFFSET_VOLUME + 4:
            self.volumes[offset - OFFSET_VOLUME] = [0] + [(data >> (8 * k)) & 0xFF for k in range(3)]
            return True
        if offset == OFFSET_INK_LIMIT:
            self.ink_limit = data & 0x3FF
            return True
        if offset == OFFSET_LATE_CHANGE:
            return True
        if offset == OFFSET_STATUS:
            if data & 1:
                self.overlong = False
            return True
        return False

    def read(self, offset):
        """Return (in_map, data) for a register read."""
        for ink in range(4):
            base = THRESHOLD_BASE[ink]
            if base <= offset < base + THRESHOLD_ROWS[ink]:
                row = self.thresholds[ink][offset - base]
                return True, row[0] | row[1] << 8 | row[2] << 16
        if OFFSET_VOLUME <= offset < OFFSET_VOLUME + 4:
            volume = self.volumes[offset - OFFSET_VOLUME]
            return True, volume[1] | volume[2] << 8 | volume[3] << 16
        if offset == OFFSET_INK_LIMIT:
            return True, self.ink_limit
        if offset == OFFSET_LATE_CHANGE:
            return True, 0
        if offset == OFFSET_STATUS:
            return True, int(self.overlong)
        return False, 0

    # Pixels
    # ------------------------------------------------------------------------

    def above_error(self, ink, column):
        if column < 0 or column >= self.above_length:
            return 0
        return self.above[ink][column]

    def resolve(self, ink, value, coverage):
        row_number = 0 if ink == 0 else row_index(coverage)
        level_cap = 3
        if ink == 3 and self.late_enable and row_number > self.late_level:
            level_cap = 2
        return choose_level(value, self.thresholds[ink][row_number], self.volumes[ink],
                            coverage, self.ink_limit, level_cap)

    def pixel(self, data, last=False, user=False):
        """Process one contone pixel and return its 8-bit drop code."""
        if self.column == 0 and (user or self.page_pending):
            self.above_length = 0
            self.page_pending = False

        x = self.column
        coverage = 0
        code = 0
        for ink in range(4):
            contone = (data >> (8 * ink)) & 0xFF
            if x < MAX_COLUMNS:
                total = pre_sum(contone,
                                self.above_error(ink, x - 1),
                                self.above_error(ink, x),
                                self.above_error(ink, x + 1))
            else:
                total = contone
            level, error = self.resolve(ink, total + self.carry[ink], coverage)
            self.carry[ink] = share(7, error)
            if x < MAX_COLUMNS:
                self.current[ink][x] = error
            coverage += self.volumes[ink][level]
            code |= level << (6 - 2 * ink)

        if x >= MAX_COLUMNS:
            self.overlong = True
        self.column += 1

        if last:
            self.above, self.current = self.current, self.above
            self.above_length = min(self.column, MAX_COLUMNS)
            self.column = 0
            self.carry = [0, 0, 0, 0]
        return code

    def line(self, pixels, user=False):
        """Process one whole line of 32-bit pixels and return its codes."""
        codes = []
        for index, data in enumerate(pixels):
            codes.append(self.pixel(data, last=index == len(pixels) - 1, user=user and index == 0))
        return codes


def pack_pixel(k, c, m, y):
    return (k & 0xFF) | (c & 0xFF) << 8 | (m & 0xFF) << 16 | (y & 0xFF) << 24


def unpack_code(code):
    return tuple((code >> (6 - 2 * ink)) & 3 for ink in range(4))
