set_pin_length -hor_length $::env(SLICE_PIN_LENGTH) -ver_length $::env(SLICE_PIN_LENGTH)
