# Draw a block's layout as a picture

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--show", nargs="+", required=True, help="layer/datatype pairs, lowest first")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=480)
args = parser.parse_args()

# Load the layout
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds)
view.max_hier()
view.clear_layers()

# Give each layer its own color, hatched so that the layers below stay visible
colors = [0x4a7fd4, 0x3aa35b, 0xe08a2c, 0x9b4fc4, 0xc8423b, 0x666666]
for index, layer in enumerate(args.show):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}@1"
    node.fill_color = colors[index % len(colors)]
    node.frame_color = colors[index % len(colors)]
    node.dither_pattern = 1 if index == len(args.show) - 1 else 5
    view.insert_layer(view.end_layers(), node)

# Write the picture
view.zoom_fit()
view.save_image(args.out, args.size, args.size)
print(f"picture: wrote {args.out}")
