# Separating-axis reference

def sub(a, b):
    return tuple(x - y for x, y in zip(a, b))


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def is_zero(vector):
    return all(c == 0 for c in vector)


def edges(triangle):
    return [sub(triangle[(i + 1) % 3], triangle[i]) for i in range(3)]


def separated_on(axis, first, second):
    first_values = [dot(axis, p) for p in first]
    second_values = [dot(axis, p) for p in second]
    return max(first_values) < min(second_values) or max(second_values) < min(first_values)


def classify(robot, obstacle):
    """Return (degenerate, full, hit) for two closed triangles."""
    robot_edges = edges(robot)
    obstacle_edges = edges(obstacle)
    robot_normal = cross(robot_edges[0], robot_edges[1])
    obstacle_normal = cross(obstacle_edges[0], obstacle_edges[1])

    # Reject zero-area triangles
    if is_zero(robot_normal) or is_zero(obstacle_normal):
        return True, False, False

    # Separate strictly by a face normal
    if separated_on(robot_normal, robot, obstacle) or separated_on(obstacle_normal, robot, obstacle):
        return False, False, False

    # Collect the remaining axes
    axes = []
    if is_zero(cross(robot_normal, obstacle_normal)):
        axes += [cross(robot_normal, e) for e in robot_edges + obstacle_edges]
    else:
        axes += [cross(e, f) for e in robot_edges for f in obstacle_edges]
    for axis in axes:
        if not is_zero(axis) and separated_on(axis, robot, obstacle):
            return False, True, False
    return False, True, True
