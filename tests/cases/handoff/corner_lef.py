# Writes a small layout and abstracts of the grade's top around the corner that its abstract leaves to the chip
import sys
from decimal import Decimal
from pathlib import Path

root = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(root / "flow"))
import abstract_cutout  # noqa: E402
import handoff  # noqa: E402

out = Path(sys.argv[1])
grade = sys.argv[2] if len(sys.argv) > 2 else "1g2"
width, height = (Decimal(value) for value in handoff.grade_setting(grade, "floorplan_die"))
corner = tuple(Decimal(value) for value in handoff.grade_setting(grade, "views_lef_cutout"))
if len(corner) != 4:
    sys.exit(f"corner_lef: hos_top_{grade} sets no corner box")
x0, y0, x1, y1 = corner
note = "# Written by tests/cases/handoff/corner_lef.py"


def dbu(value):
    return int(value * 1000)


# Release abstract: two pins just clear of the corner, every layer obstructed over the whole die
clock_y = y1 + Decimal("2.4")
reference = f"""{note}
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hos_top
  FOREIGN hos_top 0 0 ;
  CLASS BLOCK ;
  SIZE {width} BY {height} ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  0 {clock_y - Decimal('0.009')} 0.084 {clock_y + Decimal('0.009')} ;
    END
  END core_clk
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  {x1 + 1} 0 {x1 + Decimal('1.018')} 0.084 ;
    END
  END scan_out
  OBS
""" + "".join(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n" for layer in ("M1", "M2", "M3")) + """  END
END hos_top
END LIBRARY
"""
(out / "reference.lef").write_text(reference)

# Grade abstracts: cut as the views stage cuts, then with an M3 shape in the corner, and with a footprint over the
# whole die
cut = abstract_cutout.cut_abstract(reference, corner)
inside = f"    LAYER M3 ;\n     RECT  {x0 + 2} {y0 + 2} {x0 + 3} {y0 + 3} ;\n    LAYER OVERLAP ;\n"
(out / "corner_m3.lef").write_text(cut.replace("    LAYER OVERLAP ;\n", inside, 1))
whole = f"    LAYER OVERLAP ;\n     RECT  0 0 {width} {height} ;\n  END\nEND hos_top"
(out / "corner_footprint.lef").write_text(cut[:cut.index("    LAYER OVERLAP ;")] + whole + cut.split("END hos_top")[1])

# Technology and cell views for the layout
(out / "tech.lef").write_text(f"""{note}
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M3
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
END VIA23
END LIBRARY
""")
(out / "cells.lef").write_text(f"""{note}
VERSION 5.8 ;
MACRO BUFx2
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2
END LIBRARY
""")

# Layout: a cell on each side of the corner, the clock wire north of it and a supply stripe that ends flush on its
# north edge. The bad layout adds a cell and an M3 wire inside.
clock = dbu(clock_y)
north = dbu(y1)
east = dbu(x1)


def layout(bad):
    cells = [f"    - u_north BUFx2 + PLACED ( {dbu(x0) + 1296} {north + 540} ) N ;",
             f"    - u_east BUFx2 + PLACED ( {east + 1296} {dbu(y0) + 540} ) FS ;"]
    wires = [f"      + ROUTED M2 ( 42 {clock} ) ( 2000 * )", f"      NEW M2 ( 2000 {clock} ) VIA23"]
    if bad:
        cells.append(f"    - u_inside BUFx2 + PLACED ( {east - 5000} {north - 5000} ) N ;")
        wires.append(f"      NEW M3 ( 2000 {clock} ) ( * {north - 3000} )")
    return "\n".join([
        note,
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hos_top ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;",
        f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS",
        "PINS 1 ;",
        "    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER M2 ( -42 -9 ) ( 42 9 )",
        f"        + FIXED ( 42 {clock} ) N ;",
        "END PINS",
        "SPECIALNETS 1 ;",
        "    - VDD ( * VDD ) + USE POWER",
        f"      + ROUTED M3 72 + SHAPE STRIPE ( {east - 2000} {north} ) ( {east - 2000} {dbu(height) - 540} ) ;",
        "END SPECIALNETS",
        "NETS 1 ;",
        "    - core_clk ( PIN core_clk ) ( u_north A ) + USE SIGNAL",
        *wires[:-1], wires[-1] + " ;",
        "END NETS",
        "END DESIGN",
        "",
    ])


(out / "clean.def").write_text(layout(False))
(out / "bad.def").write_text(layout(True))
print(f"corner_lef: {out}: abstracts, layouts and views around the corner {' '.join(map(str, corner))} um")
