# ----------------------------------------------------------------------------
# picture.py : PNG of a drawn layout on a black background
# ----------------------------------------------------------------------------

import klayout.db as db
import klayout.lay as lay


def save_png(layout, styles, text_size, total, width_px, out, line_width=None):
    """Draws each (layer, fill colour, frame colour) over the box total and
    returns the image height in pixels."""
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", text_size)
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0
        if line_width is not None:
            properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    height_px = int(round(width_px * total.height() / total.width()))
    view.zoom_box(total)
    view.save_image(out, width_px, height_px)
    return height_px
