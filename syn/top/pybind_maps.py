# Map iteration for nextpnr Python scripts


def entries(container):
    # The pybind11 map iterators of nextpnr 0.11 work only with next().
    iterator = iter(container)
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


def pairs(container):
    return [(entry.first, entry.second) if hasattr(entry, "first") else (entry[0], entry[1])
            for entry in entries(container)]
