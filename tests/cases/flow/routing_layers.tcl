set max_layer TopMetal1
