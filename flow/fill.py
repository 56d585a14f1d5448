# Density fill of the sealed GDS

import sys
import time

import pya

FILLER = 22
NOFILL = 23
PIN = 2
SLIT = 24

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PASSIV = 9
PSD = 14
TRANS = 26
IND = 27
SALBLOCK = 28
NWELL = 31
NBULAY = 32
EDGESEAL = 39
DFPAD = 41
PWELL = 46
NOMETFILLER = 160

# Front-end layers: a placed cell that draws one of them is kept free of Activ and GatPoly fill
FRONT_END = [ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, NBULAY, PWELL, SALBLOCK, DFPAD]
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
TOPMETALS = [(126, "TopMetal1"), (134, "TopMetal2")]

# Distances in um, from the SG13G2 layout rules (chapters 5.6, 5.9, 5.18, 5.23, 5.26, 6.9 and 6.10)
SEAL_MARGIN = 5.0        # Seal.b 4.9: Activ to the seal ring, held for every fill
OUTLINE_MARGIN = 1.5     # the largest front-end distance below, so a cell outline stands for its contents
PAD_MARGIN = 11.2        # Pad.d1R: Activ to a pad, held for Activ and GatPoly fill
AFIL_B = 0.42            # Activ fill to Activ fill
AFIL_C1 = 0.42           # Activ fill to Activ
AFIL_C = 1.1             # Activ fill to Cont and GatPoly
AFIL_D = 1.0             # Activ fill to NWell and nBuLay
AFIL_E = 1.0             # Activ fill to TRANS
AFIL_I = 1.5             # Activ fill to PWell:block
GFIL_C = 0.8             # GatPoly fill to GatPoly fill
GFIL_D = 1.1             # GatPoly fill to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
GFIL_E = 1.1             # GatPoly fill to NWell and nBuLay
GFIL_F = 1.1             # GatPoly fill to TRANS
MFIL_A1 = 1.0            # metal fill width, at least
MFIL_A2 = 5.0            # metal fill width, at most (the decks take the larger side of the box)
MFIL_B = 0.42            # metal fill to metal fill
MFIL_C = 0.42            # metal fill to metal
MFIL_D = 1.0             # metal fill to TRANS
TMFIL_B = 3.0            # TopMetal fill to TopMetal fill
TMFIL_C = 3.0            # TopMetal fill to TopMetal, and here to the passivation openings
TMFIL_D = 4.9            # TopMetal fill to TRANS

# Patterns in um
FEOL_PITCH = 5.0         # checkerboard field
ACTIV_SIZE = 4.6         # AFil.a at most 5.0; 0.4 apart at the corners, over AFil.b; 42% of the area
GATPOLY_SIZE = 4.4       # GFil.a at most 5.0; 0.85 apart at the corners, over GFil.c; 39% of the area
METAL_SIZE = 3.2         # open-area metal squares: 41% on a 5 um grid, 1.8 um apart, too close for a strip
METAL_PITCH = 5.0
METAL_SPACE = 0.8        # metal fill to metal, about twice MFIL_C
STRIP_PITCH = 5.0        # strips are cut every 5 um by MFIL_B wide gaps: pieces of 4.58 um at most
TOPMETAL_SIZE = 6.0      # TM1Fil.a at least 5.0, TM1Fil.a1 at most 10.0; 44% on a 9 um grid
TOPMETAL_PITCH = 9.0

GRID = 0.005             # the kit's drawing grid
METAL_TILE = 280.0       # tiles of the metal fill, a multiple of METAL_PITCH and STRIP_PITCH
METAL_BORDER = 7.0       # context around a tile: over a piece (5 um) and the distances it depends on
TOPMETAL_TILE = 200.0    # tiles of the TopMetal free-area computation


def log(message):
    print(f"fill: {message}", flush=True)


class Filler:
    def __init__(self, layout, macros, threads):
        self.layout = layout
        self.top = layout.top_cell()
        self.dbu = layout.dbu
        self.macros = macros
        self.threads = threads
        self.start = time.time()
        self.outlined = []

    def um(self, value):
        """Database units of a length in um, on the drawing grid"""
        grid = int(round(GRID / self.dbu))
        return int(round(value / self.dbu / grid)) * grid

    def elapsed(self):
        return f"{time.time() - self.start:.0f} s"

    def index(self, layer, datatype):
        return self.layout.find_layer(layer, datatype)

    def region(self, pairs, skip_outlined=False):
        """Merged shapes of the given layers, flat, from every cell under the top, or from those
        outside the cell outlines"""
        result = pya.Region()
        for layer, datatype in pairs:
            index = self.index(layer, datatype)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec(index)
            if skip_outlined and self.outlined:
                shapes.unselect_cells(self.outlined)
            result += pya.Region(shapes)
        result.merge()
        return result

    def grown(self, region, distance):
        return region.sized(self.um(distance))

    def inner_area(self):
        """The area inside the seal ring, SEAL_MARGIN away from its inner edge"""
        seal = self.region([(EDGESEAL, 0)])
        if seal.is_empty():
            log("no seal ring (EdgeSeal 39/0) in the input")
            sys.exit(1)
        return seal.holes().merged().sized(-self.um(SEAL_MARGIN))

    def outlines(self):
        """Outlines of the placed cells that draw a front-end layer, the seal ring left out, and the
        outlines of the named macros by cell"""
        front_end = [i for i in (self.index(layer, 0) for layer in FRONT_END) if i is not None]
        seal = self.index(EDGESEAL, 0)
        kinds = {}
        result = pya.Region()
        macros = {}
        for inst in self.top.each_inst():
            cell = inst.cell
            key = cell.cell_index()
            if key not in kinds:
                sealing = seal is not None and not cell.bbox(seal).empty()
                kinds[key] = not sealing and any(not cell.bbox(i).empty() for i in front_end)
            if kinds[key]:
                result.insert(inst.bbox())
            if cell.name in self.macros:
                macros.setdefault(key, pya.Region()).insert(inst.bbox())
        self.outlined = [key for key, outlined in kinds.items() if outlined]
        result.merge()
        return result, macros

    def free_area(self, inner, keepouts, excluded):
        """The inner area less every keep-out layer grown by its distance and less the excluded
        region, computed in tiles by several threads. keepouts: (layer, datatype, distance)"""
        processor = pya.TilingProcessor()
        processor.dbu = self.dbu
        processor.threads = self.threads
        processor.tile_size(TOPMETAL_TILE, TOPMETAL_TILE)
        border = max([distance for _, _, distance in keepouts] + [0.0]) + 1.0
        processor.tile_border(border, border)
        processor.input("inner", inner)
        processor.input("excluded", excluded)
        keep = ["excluded"] + self.keepout_inputs(processor, keepouts)
        result = pya.Region()
        processor.output("out", result)
        processor.queue(f"_output(out, (inner & _tile) - ({' + '.join(keep)}))")
        processor.execute("fill: free area")
        result.merge()
        return result

    def keepout_inputs(self, processor, keepouts):
        """Give each keep-out layer to the processor and return the terms of their union, grown by
        their distances. One boolean against the union is cheaper than one per layer, as each costs
        as much as the free area is complex."""
        terms = []
        for n, (layer, datatype, distance) in enumerate(keepouts):
            index = self.index(layer, datatype)
            if index is not None:
                processor.input(f"k{n}", self.layout, self.top.cell_index(), index)
                terms.append(f"k{n}.sized({self.um(distance)})")
        return terms

    def holder(self, name):
        """An empty cell placed once in the top, to hold one layer's fill"""
        cell = self.layout.create_cell(self.unique(name))
        self.top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
        return cell

    def unique(self, name):
        candidate, n = name, 1
        while self.layout.has_cell(candidate):
            candidate = f"{name}_{n}"
            n += 1
        return candidate

    def square(self, name, layer, size):
        """A cell holding one square on the layer's filler datatype, lower left at the origin"""
        cell = self.layout.create_cell(self.unique(name))
        box = pya.Box(0, 0, self.um(size), self.um(size))
        cell.shapes(self.layout.layer(layer, FILLER)).insert(box)
        return cell, box

    def place(self, holder, cell, box, region, row_step, column_step, origin, margin):
        """Place the cell on a lattice wherever its box fits into the region, and return what is
        left of the region when every placed box is grown by margin"""
        left, untouched = pya.Region(), pya.Region()
        if not region.is_empty():
            holder.fill_region(region, cell.cell_index(), box, row_step, column_step, origin, left,
                               pya.Vector(self.um(margin), self.um(margin)), untouched, pya.Box())
        return (left + untouched).merged()

    def grid(self, holder, cell, box, region, pitch, origin, margin):
        step = self.um(pitch)
        return self.place(holder, cell, box, region, pya.Vector(step, 0), pya.Vector(0, step), origin, margin)

    def checkerboard(self, holder, cell, box, region, pitch, origin):
        """Place the cell on one colour of a checkerboard whose fields are pitch wide"""
        step = self.um(pitch)
        self.place(holder, cell, box, region, pya.Vector(step, step), pya.Vector(-step, step), origin, 0)

    def area(self, holder, layer):
        """Fill area of one holder in mm2"""
        index = self.layout.layer(layer, FILLER)
        return pya.Region(holder.begin_shapes_rec(index)).area() * self.dbu ** 2 / 1e6

    def origin(self):
        return pya.Point(self.um(SEAL_MARGIN), self.um(SEAL_MARGIN))

    # Activ and GatPoly

    def feol(self, inner, outlines):
        """Activ and GatPoly squares outside the cell outlines. Shapes inside the outlines are covered
        by OUTLINE_MARGIN, so the distances are taken only to shapes outside them."""
        base = inner - self.grown(outlines, OUTLINE_MARGIN) - self.grown(self.region([(DFPAD, 0)]), PAD_MARGIN)
        base -= self.region([(IND, 0)])
        wells = self.region([(NWELL, 0), (NBULAY, 0)], True)
        trans = self.region([(TRANS, 0)], True)

        activ_area = base - self.grown(self.region([(ACTIV, 0), (ACTIV, 20)], True), AFIL_C1)
        activ_area -= self.grown(self.region([(ACTIV, FILLER)]), AFIL_B)
        activ_area -= self.grown(self.region([(CONT, 0), (GATPOLY, 0)], True), AFIL_C)
        activ_area -= self.grown(wells, AFIL_D)
        activ_area -= self.grown(trans, AFIL_E)
        activ_area -= self.grown(self.region([(PWELL, 21)], True), AFIL_I)
        activ_area -= self.region([(ACTIV, NOFILL)])

        poly_area = base - self.grown(self.region([(ACTIV, 0), (ACTIV, 20), (GATPOLY, 0), (CONT, 0), (PSD, 0),
                                                   (NSD, 21), (SALBLOCK, 0)], True), GFIL_D)
        poly_area -= self.grown(self.region([(GATPOLY, FILLER)]), GFIL_C)
        poly_area -= self.grown(wells, GFIL_E)
        poly_area -= self.grown(trans, GFIL_F)
        poly_area -= self.region([(GATPOLY, NOFILL)])

        # Each square sits in the middle of its field; the GatPoly fields are one field to the right
        # of the Activ fields
        field = self.um(FEOL_PITCH)
        activ = self.holder("fill_activ")
        cell, box = self.square("fill_activ_square", ACTIV, ACTIV_SIZE)
        inset = (field - box.width()) // 2
        self.checkerboard(activ, cell, box, activ_area, FEOL_PITCH, self.origin() + pya.Vector(inset, inset))
        poly = self.holder("fill_gatpoly")
        cell, box = self.square("fill_gatpoly_square", GATPOLY, GATPOLY_SIZE)
        inset = (field - box.width()) // 2
        self.checkerboard(poly, cell, box, poly_area, FEOL_PITCH,
                          self.origin() + pya.Vector(field + inset, inset))
        log(f"Activ {self.area(activ, ACTIV):.3f} mm2, GatPoly {self.area(poly, GATPOLY):.3f} mm2 "
            f"({self.elapsed()})")

    # Metal1 to Metal5

    def metal(self, layer, name, inner, macros):
        """Squares in the open areas and strips between the routes, in one pass over tiles. The tiles
        are a multiple of both the square grid and the cut grid, so no fill piece crosses a tile
        edge, and each tile sees its neighbours' pieces across a border."""
        excluded = self.region([(layer, NOFILL), (NOMETFILLER, 0), (IND, 0)])
        drawn = self.index(layer, 0)
        for cell_index, boxes in macros.items():
            if drawn is not None and not self.layout.cell(cell_index).bbox(drawn).empty():
                excluded += boxes
        keepouts = [(layer, datatype, METAL_SPACE) for datatype in (0, PIN, SLIT)]
        keepouts += [(layer, FILLER, MFIL_B), (TRANS, 0, MFIL_D)]

        bbox = inner.bbox()
        size, step = self.um(METAL_SIZE), self.um(METAL_PITCH)
        lattice = pya.Region()
        for x in range(bbox.left - bbox.left % step, bbox.right, step):
            for y in range(bbox.bottom - bbox.bottom % step, bbox.top, step):
                lattice.insert(pya.Box(x, y, x + size, y + size))

        processor = pya.TilingProcessor()
        processor.dbu = self.dbu
        processor.threads = self.threads
        processor.tile_origin(0, 0)
        processor.tile_size(METAL_TILE, METAL_TILE)
        processor.tile_border(METAL_BORDER, METAL_BORDER)
        # The processor holds references only: every input region must live until it has run
        excluded.merge()
        cuts = self.cuts(bbox, STRIP_PITCH, MFIL_B)
        processor.input("inner", inner)
        processor.input("excluded", excluded)
        processor.input("lattice", lattice)
        processor.input("cuts", cuts)
        border = self.um(METAL_BORDER)
        space, width, half = self.um(MFIL_B), self.um(MFIL_A1), self.um(MFIL_A1 / 2)
        keep = ["excluded"] + self.keepout_inputs(processor, keepouts)
        script = [f"var a = (inner & _tile.sized({border})) - ({' + '.join(keep)})"]
        # Squares where they fit whole; strips where the rest is at least MFIL_A1 wide, cut into
        # pieces of at most MFIL_A2. Opening can leave two pieces closer than MFIL_B where it cut a
        # narrow neck between them, or a corner narrower than MFIL_A1; such pieces are dropped.
        script.append("var s = lattice.inside(a)")
        script.append(f"var t = (a - s.sized({space}) - cuts).sized(-{half}).sized({half}).rectilinear()")
        script.append(f"t = t.with_bbox_max(0, {self.um(MFIL_A2) + 1}, false)")
        for _ in range(3):
            script.append(f"t = t.not_interacting(t.space_check({space}).edges() + t.width_check({width}).edges())")
        script.append("_output(squares, s)")
        script.append("_output(strips, t)")
        squares, strips = pya.Region(), pya.Region()
        processor.output("squares", squares)
        processor.output("strips", strips)
        processor.queue("; ".join(script))
        processor.execute(f"fill: {name}")

        holder = self.holder(f"fill_{name.lower()}")
        shapes = holder.shapes(self.layout.layer(layer, FILLER))
        shapes.insert(squares)
        shapes.insert(strips)
        log(f"{name} {self.area(holder, layer):.3f} mm2 ({self.elapsed()})")

    def cuts(self, bbox, pitch, width):
        """Lines of the given width every pitch over a box, in both directions"""
        lines = pya.Region()
        step, wide = self.um(pitch), self.um(width)
        for x in range(bbox.left - bbox.left % step, bbox.right, step):
            lines.insert(pya.Box(x, bbox.bottom, x + wide, bbox.top))
        for y in range(bbox.bottom - bbox.bottom % step, bbox.top, step):
            lines.insert(pya.Box(bbox.left, y, bbox.right, y + wide))
        return lines

    # TopMetal1 and TopMetal2

    def topmetal(self, layer, name, inner):
        excluded = self.region([(layer, NOFILL), (NOMETFILLER, 0), (IND, 0)])
        keepouts = [(layer, datatype, TMFIL_C) for datatype in (0, PIN, SLIT)]
        keepouts += [(layer, FILLER, TMFIL_B), (TRANS, 0, TMFIL_D), (PASSIV, 0, TMFIL_C)]
        area = self.free_area(inner, keepouts, excluded)
        holder = self.holder(f"fill_{name.lower()}")
        cell, box = self.square(f"fill_{name.lower()}_square", layer, TOPMETAL_SIZE)
        left = self.grid(holder, cell, box, area, TOPMETAL_PITCH, self.origin(), TMFIL_B)
        shift = self.um(TOPMETAL_PITCH / 2)
        self.grid(holder, cell, box, left, TOPMETAL_PITCH, self.origin() + pya.Vector(shift, shift), TMFIL_B)
        log(f"{name} {self.area(holder, layer):.3f} mm2 ({self.elapsed()})")

    def prune(self):
        """Remove fill cells that were never placed"""
        for cell in list(self.layout.top_cells()):
            if cell.cell_index() != self.top.cell_index():
                cell.delete()


def main():
    layout = pya.Layout()
    layout.read(input)
    tops = layout.top_cells()
    if len(tops) != 1:
        log(f"expected one top cell in {input}, found {len(tops)}")
        sys.exit(1)
    names = set(globals().get("macros", "").split())
    filler = Filler(layout, names, int(globals().get("threads", "4")))
    log(f"{filler.top.name} from {input} ({filler.elapsed()})")
    missing = names - {inst.cell.name for inst in filler.top.each_inst()}
    if missing:
        log(f"no placed macro named {', '.join(sorted(missing))}")
        sys.exit(1)

    inner = filler.inner_area()
    outlines, macros = filler.outlines()
    log(f"{outlines.area() * layout.dbu ** 2 / 1e6:.3f} mm2 under cell outlines, "
        f"{sum(boxes.count() for boxes in macros.values())} macros ({filler.elapsed()})")

    filler.feol(inner, outlines)
    for layer, name in METALS:
        filler.metal(layer, name, inner, macros)
    for layer, name in TOPMETALS:
        filler.topmetal(layer, name, inner)
    filler.prune()

    layout.write(output)
    log(f"wrote {output} ({filler.elapsed()})")


main()
