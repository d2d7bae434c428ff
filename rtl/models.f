rtl/models/fakeram7_64x28.v
rtl/models/fakeram_256x128.v
