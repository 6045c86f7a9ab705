#!/usr/bin/env python3
import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = Image.open(source).convert("RGB")
height = round(width * image.size[1] / image.size[0])
image.resize((width, height), Image.BOX).quantize(colors=16).save(target, optimize=True)
