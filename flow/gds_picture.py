# Layout picture of a GDS, run by klayout -zz -rd gds=... -rd lyp=... -rd png=... -r
import pya
# Routing metals M2 to M9, the macro and die outlines; cells, implants and
# fill layers hidden so that the wiring and the macros read.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)}
view = pya.LayoutView()
view.load_layout(gds, lyp, True)
view.max_hier()
it = view.begin_layers()
while not it.at_end():
    lp = it.current()
    layout = view.cellview(lp.cellview()).layout()
    visible = False
    if lp.layer_index() >= 0:
        info = layout.get_info(lp.layer_index())
        visible = (info.layer, info.datatype) in shown
    lp.visible = visible
    view.set_layer_properties(it, lp)
    it.next()
view.zoom_fit()
view.save_image(png, 900, 570)
