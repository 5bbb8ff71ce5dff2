# Moves the component input81 one placement site (0.054 um) east
/^UNITS DISTANCE MICRONS / { site = int(0.054 * $4 + 0.5) }
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "input81" {
    for (field = 3; field < NF; field++)
        if ($field == "PLACED" || $field == "FIXED") {
            $(field + 2) = int($(field + 2)) + site
            $0 = "    " $0
            break
        }
}
{ print }
