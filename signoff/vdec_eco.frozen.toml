[frozen]
start = "build/flow/final/vdec.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
