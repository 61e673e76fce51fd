import pya

layout = pya.Layout()
layout.read(input_file)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output_file, options)
