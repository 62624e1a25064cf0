# PICTURE FOR THE README
# The layout viewer leaves out cells of a few pixels, so the picture is drawn large and scaled down here.
import os

picture = pya.QImage.new(os.environ["PICTURE_SOURCE"])
picture.scaledToWidth(int(os.environ["PICTURE_WIDTH"]), pya.Qt.SmoothTransformation).save(os.environ["PICTURE"])
