import klayout.db as db

# A strap cell on Metal1 and TopMetal1, placed twice under the top cell. The failing copy also places a
# cell that holds one TopMetal2 rectangle, so that it is found only through the hierarchy.
for name, top_metal2 in (("topmetal2_clean.gds", False), ("topmetal2_one_rect.gds", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nsg")
    strap = layout.create_cell("strap")
    strap.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 20, 0.44))
    strap.shapes(layout.layer(126, 0)).insert(db.DBox(0, 0, 2.2, 20))
    for x in (0, 40):
        top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(x, 0))))
    if top_metal2:
        pad = layout.create_cell("pad")
        pad.shapes(layout.layer(134, 0)).insert(db.DBox(0, 0, 10, 10))
        top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(db.DVector(25, 5))))
    layout.write(f"tests/cases/{name}")
