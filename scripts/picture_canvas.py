# Canvas for the layout pictures

import itertools
import os
import re

import klayout.db as kdb
import klayout.lay as klay

# Advance of the characters of the view's sans font, in text heights
ADVANCE = {}
ADVANCE.update(dict.fromkeys("ijlI'!|", 0.45))
ADVANCE.update(dict.fromkeys(".,:;t`", 0.53))
ADVANCE.update(dict.fromkeys("()[]{}fr\\", 0.66))
ADVANCE.update(dict.fromkeys(" *vyFJLTs", 0.78))
ADVANCE.update(dict.fromkeys("/%&+-=<>~@wMW", 1.15))
ADVANCE["m"] = 1.47
AVERAGE_ADVANCE = 0.94
LINE_SPACING = 1.6
LABEL_SPACING = 1.6
SANS_FONT = 2


def plain_name(name):
    return name.replace("\\", "")


def hierarchy(name):
    return [plain_name(part) for part in re.split(r"(?<!\\)/", name)]


def shown_path(path):
    return "/".join(os.path.normpath(path).split(os.sep)[-2:])


def grouped(number):
    return f"{number:,}"


# The picture is drawn oversampled, and line is the width of frames and text
# strokes in the oversampled pixels
class Canvas:
    def __init__(self, left, right, pixels, oversampling=2, line=4):
        self.left = left
        self.right = right
        self.pixels = pixels
        self.pixel = (right - left) / pixels
        self.oversampling = oversampling
        self.line = line
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.black = self.style(frame=0x000000, width=0)
        self.extent = kdb.DBox()

    # Layers are drawn in the order they are made, so the last lies on top.
    # A style without fill is for text.
    def style(self, fill=None, frame=None, width=None):
        if width is None:
            width = 1 if fill is None else 0
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def frame(self, layer, x0, y0, x1, y1, width):
        outer = kdb.Region(kdb.DBox(x0, y0, x1, y1).to_itype(self.layout.dbu))
        inner = kdb.Region(kdb.DBox(x0 + width, y0 + width, x1 - width, y1 - width).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(outer - inner)

    # Alignments follow KLayout: 0, 1 and 2 are left, centre and right, or top, centre and bottom
    def text(self, layer, string, x, y, size, halign=0, valign=2, bold=False, upright=False):

        # Thicken thin strokes to two pixels, or three when bold, by repeating the text
        step = self.pixel / self.oversampling
        repeats = max(0, (3 if bold else 2) * self.oversampling - self.line)
        offsets = sorted({(dx * step, dy * step) for number in range(repeats + 1)
                          for dx, dy in ((number, 0), (0, number), (number, number))})

        # Keep the extent of the text, which the layout does not know
        width = self.width_of(string, size)
        left = x - width * halign / 2
        bottom = y - size * (1 - valign / 2)
        box = kdb.DBox(left, bottom - 0.3 * size, left + width, bottom + size)
        if upright:
            box = box.transformed(kdb.DCplxTrans(1, 90, False, x + y, y - x))
        self.extent += box

        for dx, dy in offsets:
            turn = kdb.DTrans.R90 if upright else kdb.DTrans.R0
            text = kdb.DText(string, kdb.DTrans(turn, kdb.DVector(x + dx, y + dy)), size, SANS_FONT)
            text.halign = halign
            text.valign = valign
            self.top.shapes(layer).insert(text)

    def width_of(self, string, size):
        return size * sum(ADVANCE.get(character, AVERAGE_ADVANCE) for character in string)

    # Wrap words into lines no wider than width, and return the y below them
    def paragraph(self, layer, string, x, y, width, size):
        lines = []
        for word in string.split():
            if lines and self.width_of(lines[-1] + " " + word, size) <= width:
                lines[-1] += " " + word
            else:
                lines.append(word)
        for line in lines:
            self.text(layer, line, x, y, size, valign=0)
            y -= LINE_SPACING * size
        return y

    # Draw swatches with labels in columns, and return the y below them
    def legend(self, entries, x, y, column, size, columns):
        rows = (len(entries) + columns - 1) // columns
        for number, (layer, label) in enumerate(entries):
            left = x + (number // rows) * column
            top = y - (number % rows) * LINE_SPACING * size
            self.box(layer, left, top - size, left + 1.6 * size, top)
            self.text(self.black, label, left + 2.2 * size, top - 0.5 * size, size, valign=1)
        return y - rows * LINE_SPACING * size

    # Name a box inside it, broken at / and . into the lines that give the
    # largest text, and turned upright when that gives larger text still
    def label(self, layer, name, box, largest):
        x0, y0, x1, y1 = box
        tokens = re.findall(r"[^/.]+[/.]?", name) or [name]
        best = None
        for upright in (False, True):
            across, along = (x1 - x0, y1 - y0) if not upright else (y1 - y0, x1 - x0)
            for cuts in itertools.product((False, True), repeat=len(tokens) - 1):
                lines = [tokens[0]]
                for token, cut in zip(tokens[1:], cuts):
                    if cut:
                        lines.append(token)
                    else:
                        lines[-1] += token
                size = min(largest,
                           0.92 * across / max(self.width_of(line, 1.0) for line in lines),
                           0.92 * along / (LABEL_SPACING * len(lines)))
                if best is None or size > best[0] + 1e-9:
                    best = (size, lines, upright)
        size, lines, upright = best
        shift = (len(lines) - 1) * LABEL_SPACING * size / 2
        for number, line in enumerate(lines):
            offset = shift - number * LABEL_SPACING * size
            if upright:
                self.text(layer, line, (x0 + x1) / 2 - offset, (y0 + y1) / 2, size, halign=1, valign=1, upright=True)
            else:
                self.text(layer, line, (x0 + x1) / 2, (y0 + y1) / 2 + offset, size, halign=1, valign=1)
        return size

    def save(self, path, margin):
        bounds = self.top.dbbox() + self.extent
        box = kdb.DBox(self.left, bounds.bottom - margin, self.right, bounds.top + margin)
        height = int(round(box.height() / self.pixel))
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", str(SANS_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-point-mode", "false")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # Put the labels last, above everything else
        styles = [style for style in self.styles if style[0] != self.black]
        styles += [style for style in self.styles if style[0] == self.black]
        for index, fill, frame, width in styles:
            node = klay.LayerPropertiesNode()
            node.source = f"{index + 1}/0"
            node.frame_color = frame if frame is not None else fill
            if fill is None:
                node.dither_pattern = 1
                node.fill_color = node.frame_color
            else:
                node.dither_pattern = 0
                node.fill_color = fill
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, self.pixels, height, self.line, self.oversampling, 0, box, False)
        print(f"picture: wrote {path}, {self.pixels} x {height} pixels")
